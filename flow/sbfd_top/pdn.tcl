# ============================================================================
# pdn.tcl : top power grid, M8 and M9 mesh over the slices
# ============================================================================

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# Rails and the M5 and M6 straps stay in the band, the channels and the
# strips, since the slices block M1 to M6. M7 crosses the slices and lands
# on their M6 straps, and the M8 and M9 mesh feeds it from the pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4   -offset 0.300
# The M6 pairs repeat 20 times a slice pitch (101.76 um), so every channel
# holds one pair at the same height, 3 um above the slice below it. At a
# pitch of 5.4 um the pairs fell anywhere in the channels, and in the
# channel above slice 5 one lay 0.16 um above the slice's edge, where the
# slice's north pins leave on M5: the router left ten violations there
# that it could not clear (runs t12 to t15).
set block  [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]
set tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sbfd_slice"} {
    lappend tops [expr {[[$inst getBBox] yMax] / $micron}]
  }
}
set tops [lsort -real $tops]
if {[llength $tops] < 2} { error "the grid needs the slices placed first" }
set core_y    [expr {[[$block getCoreArea] yMin] / $micron}]
set m6_pitch  [expr {([lindex $tops 1] - [lindex $tops 0]) / 20.0}]
set m6_offset [expr {fmod([lindex $tops 0] + 3.0 - $core_y, $m6_pitch)}]
puts [format "Top grid: M6 pairs at a pitch of %.3f um, offset %.3f um" $m6_pitch $m6_offset]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.88 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.88 -offset 4.0

# V6 and V8 arrays at the default cut pitch break the deck's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Slice grid
# ============================================================================
# The slices' supply pins are their M6 straps, joined to each M7 strap of
# the core grid that crosses them.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells sbfd_slice -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
