# ============================================================================
# pins.tcl : header pins in line with the slices, the rest north
# ============================================================================
# Every pin is fixed here, after the slices are placed, so the flow's own
# pin placer finds nothing left to move.

set block  [ord::get_db_block]
set micron [$block getDefUnits]
set die    [$block getDieArea]
set die_w  [expr {[$die xMax] / double($micron)}]
set die_h  [expr {[$die yMax] / double($micron)}]

# ============================================================================
# Header pins
# ============================================================================
# Each top pin takes the height of the slice pin that it feeds, so that
# the port, its buffer in the strip and the slice pin share one M4 track.
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sbfd_slice"} continue
  regexp {\[(\d+)\\?\]} [$inst getName] -> index
  incr slices
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^hdr_(in|out)_(.*)$} $pin -> side field]} continue
    set port [$block findBTerm p${index}_hdr_${side}_$field]
    if {$port eq "NULL"} { error "no port p${index}_hdr_${side}_$field for [$inst getName]/$pin" }
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set x [expr {$side eq "in" ? 0.0 : $die_w}]
    place_pin -pin_name [$port getName] -layer M4 -location [list $x $y] -force_to_die_boundary
  }
}
if {!$slices} { error "no placed slice to align the header pins with" }

# ============================================================================
# Core clock
# ============================================================================
# core_clk enters mid-height, in the channel between slices 3 and 4, where
# the trunk's root buffer stands.
set half [expr {$::env(TOP_SLICE_COUNT) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sbfd_slice"} continue
  if {[regexp {\[(\d+)\\?\]} [$inst getName] -> index] && $index == $half} {
    set slice_top [expr {[[$inst getBBox] yMax] / double($micron)}]
  }
}
set clock_y [expr {$slice_top + $::env(TOP_CHANNEL_HEIGHT) / 2.0}]
place_pin -pin_name core_clk -layer M4 -location [list 0.0 $clock_y] -force_to_die_boundary

# ============================================================================
# Descriptor port
# ============================================================================
# desc_* leave at the north end of the east edge, from the top down, on
# every fourth M4 track.
set track [expr {floor(($die_h - 1.0 - 0.012) / 0.048)}]
set desc [list desc_valid desc_ready]
for {set bit 127} {$bit >= 0} {incr bit -1} { lappend desc "desc_data\[$bit\]" }
foreach name $desc {
  place_pin -pin_name $name -layer M4 -location [list $die_w [expr {0.012 + $track * 0.048}]] \
    -force_to_die_boundary
  set track [expr {$track - 4}]
}

# ============================================================================
# North edge
# ============================================================================
# The rest spread evenly on M5 across the north edge, in port order.
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  lappend north $name
}
set margin 4.0
set span   [expr {$die_w - 2 * $margin}]
set step   [expr {max(2, int(floor($span / 0.048 / [llength $north])))}]
set track  [expr {int(ceil(($margin - 0.012) / 0.048))}]
foreach name $north {
  place_pin -pin_name $name -layer M5 -location [list [expr {0.012 + $track * 0.048}] $die_h] \
    -force_to_die_boundary
  incr track $step
}

puts "Top pins: $slices slices aligned, [llength $desc] descriptor pins east, [llength $north] pins north"
