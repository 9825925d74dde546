# ============================================================================
# top_routing.tcl : router settings for the top's long nets
# ============================================================================
# The flow sources this file after each stage loads its design. The
# settings are kept in the database, so a later stage that reads them
# again changes nothing.

set block [ord::get_db_block]

# ============================================================================
# Crosstalk buffering
# ============================================================================
# No limit asks for it, and on the wires over the slices it added 41,000
# buffers at global route and overflowed the channels.
set_signoff_parts -noise_cures 0

# ============================================================================
# Band to slice nets
# ============================================================================
# Nets with a pin on a slice and a pin in the band or on another slice run
# up to 720 um over the stack. Without a layer, repair estimates them with
# the platform's average signal RC and strings small buffers along them;
# on M7, with a repeater in each channel, they take 250 to 300 ps. Header
# nets stay on their own M4 track to the edge strip, and core_clk belongs
# to the trunk. Over the slices only M7 is open, so the long runs stay
# there. M4 and M5 are allowed too: with M6 as the only other layer,
# the repeaters' connections in the channels left 172,000 of 264,000
# detailed routing violations on M6.
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set slices {}
  set others 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sbfd_slice"} {
      set pin [[$iterm getMTerm] getName]
      if {[string match hdr_* $pin] || $pin eq "core_clk"} { set slices {}; break }
      lappend slices [$inst getName]
    } else {
      incr others
    }
  }
  if {[llength $slices] && ($others || [llength [lsort -unique $slices]] > 1 || [llength [$net getBTerms]])} {
    lappend long_nets [$net getName]
  }
}

# Nets between the link stage in its channel and the band run about
# 410 um over slices 0 to 3, as long as the links of the northern slices.
# Those within the channel stay free: held to M4 and up, the stage's own
# nets took more M4 tracks than the channel has (run t27).
set micron [$block getDefUnits]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} continue
  set stage 0
  set others 0
  set low  ""
  set high ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" || [[$inst getMaster] getName] eq "sbfd_slice"} {
      set stage 0
      break
    }
    if {[string match u_stage.* [$inst getName]]} { incr stage } else { incr others }
    set y [lindex [$inst getLocation] 1]
    if {$low eq "" || $y < $low} { set low $y }
    if {$high eq "" || $y > $high} { set high $y }
  }
  if {$stage && $others && $high - $low > 50 * $micron} { lappend long_nets [$net getName] }
}
# The hop between a slice pin and the trunk buffer just above it in the
# channel (the clock tree step's link repeaters) needs no layer above M5:
# the pin is on M5 and the buffer a few microns away. Left free to M7, the router went up from ten of slice 5's
# pins by vias whose M6 landing lies in the slice's M6 obstruction, which
# it could not clear (runs t12 to t14).
set hops {}
set trunks {}
foreach name $long_nets {
  set net [$block findNet $name]
  set iterms [$net getITerms]
  set pin_y ""
  set cell_y ""
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sbfd_slice"} {
      set pin_y [[$iterm getBBox] yMax]
    } elseif {[string match link_repeater* [$inst getName]]} {
      set cell_y [lindex [$inst getLocation] 1]
    }
  }
  if {[llength $iterms] == 2 && ![llength [$net getBTerms]] && $pin_y ne "" && $cell_y ne ""
      && abs($cell_y - $pin_y) < 12 * $micron} {
    lappend hops $name
  } else {
    lappend trunks $name
  }
}
set_net_routing -layers M4-M7 [get_nets $trunks]
if {[llength $hops]} {
  set_net_routing -layers M4-M5 [get_nets $hops]
}
puts "Top routing: [llength $trunks] band to slice and stage nets on M4 to M7, [llength $hops] hops to slice pins on M4 and M5"

# ============================================================================
# Repair settings
# ============================================================================
# Late long nets keep the next track free where tracks are left, which
# takes coupling off them without a wider wire.
set_opt_config -wide_late_nets 1

# The band sits at 62% and the channels have room, so area is cheap
# against period here. At the default price repair after the clock tree
# stopped at -79 ps with its remaining steps priced above their gain; a
# further setup repair at 20 took that layout to -8 ps for 0.1% more area.
set_opt_config -area_per_period 20
