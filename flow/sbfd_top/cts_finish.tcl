# ============================================================================
# cts_finish.tcl : band and AXI latency trim, port budgets, repair
# ============================================================================
set block [ord::get_db_block]

# ============================================================================
# Gated trees at the default rule
# ============================================================================
# The tree builder gives the upper half of each clock tree's levels a
# non-default rule at double spacing, and the band's 177 gated trees hang
# below the band's root. Their gates stand together beside the decoder of
# their enables, and their upper nets run up to 80 um across the band to
# the registers. On run t48, 510 of the 529 ruled nets lay in the band,
# where 444 of global routing's 451 tracks over capacity were (M2, M4 and
# M6), and at 308 of the 347 gcell edges over capacity as many ruled nets
# crossed as tracks were missing. A gated tree's insertion is under 90 ps
# and its registers are timed on its routed wires, so its nets take the
# default rule; global routing then read 57 tracks over capacity (run
# t50). The trunk and the band tap's, the link stage's and the AXI and
# time-of-day trees keep theirs.
proc gated_tree_nets {} {
  set nets {}
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm GCLK] getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      set output [$inst findITerm Y]
      if {$output ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  dict values $nets
}
set ruled 0
foreach net [gated_tree_nets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "Gated trees: $ruled nets back to the default rule"

# ============================================================================
# Port budgets against the tree
# ============================================================================
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  expr {$sum / max(1, [llength $pins])}
}

# A trim buffer goes between a tree's root net and all its loads but the
# link stage's tap on a slice leaf, and its output
# becomes the new root net. It stands beside the root's driver, or
# a given distance across the die from it, where the wire adds delay, at
# the driver's height or at a given one.
proc trim_buffer {net name cell reach {row ""}} {
  set block  [ord::get_db_block]
  set micron [$block getDefUnits]
  set die_w  [expr {[[$block getDieArea] xMax] / double($micron)}]
  set driver [$net getFirstOutput]
  set loads  {}
  foreach iterm [lsearch -all -inline -not [$net getITerms] $driver] {
    if {![string match clk_stage_tap* [[$iterm getInst] getName]]} { lappend loads $iterm }
  }
  lassign [[$driver getInst] getLocation] x y
  set x [expr {$x / double($micron)}]
  set x [expr {$x + $reach < $die_w - 8.0 ? $x + $reach : $x - $reach}]
  if {$row ne ""} { set y [expr {$row * $micron}] }
  set buffer [insert_buffer -buffer_cell $cell \
    -load_pins [lmap pin $loads { sta::db_to_sta_pin $pin }] \
    -location [list [expr {max($x, 8.0)}] [expr {$y / double($micron)}]] \
    -buffer_name $name -net_name $name]
  set_dont_touch $buffer
  lappend ::top_trunk_cells [get_full_name $buffer]
  detailed_placement
  estimate_parasitics -placement
  [[$block findInst [get_full_name $buffer]] findITerm Y] getNet
}

# ============================================================================
# Band and slice balance
# ============================================================================
# The band's core registers must see the slices' clock pin latency plus
# the slice's own insertion delay to its registers. Trim buffers go behind
# the band tap while the band is early, and behind all eight leaves alike
# while it is late, until the two are within 10 ps at SS. A leaf trim
# drives the half pitch of wire to its slice pin, where a BUFx2 left
# 150 ps of slew, so it is a trunk buffer.
set slice_pins {}
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sbfd_slice"} {
    lappend slice_pins [sta::db_to_sta_pin [$inst findITerm core_clk]]
    lappend leaf_nets [[$inst findITerm core_clk] getNet]
  }
}
set core_pins  {}
set stage_pins {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
  if {[string match u_stage.* [get_full_name $pin]]} {
    lappend stage_pins $pin
  } else {
    lappend core_pins $pin
  }
}
set axi_pins   [all_registers -rise_clock axi_clk -clock_pins]
set band_root  [[[$block findInst $::top_band_tap] findITerm Y] getNet]
set stage_root [[[$block findInst $::top_stage_tap] findITerm Y] getNet]

set step 0
while {$step < 24} {
  set target [expr {[mean_latency $slice_pins] + $::env(TOP_SLICE_INSERTION)}]
  set gap [expr {$target - [mean_latency $core_pins]}]
  if {abs($gap) < 10.0} break
  if {$gap > 0} {
    set band_root [trim_buffer $band_root clk_band_trim$step $::env(TOP_TRIM_BUFFER) 0.0]
  } else {
    set leaf_nets [lmap net $leaf_nets { trim_buffer $net clk_leaf_trim$step $::env(TOP_TRUNK_BUFFER) 0.0 }]
  }
  incr step
}

# The link stage hangs on a slice leaf behind a tree of its own, so it
# only ever needs trims behind its tap to come up to the same target.
set step 0
while {$step < 24} {
  set target [expr {[mean_latency $slice_pins] + $::env(TOP_SLICE_INSERTION)}]
  set gap [expr {$target - [mean_latency $stage_pins]}]
  if {$gap < 10.0} break
  set stage_root [trim_buffer $stage_root clk_stage_trim$step $::env(TOP_TRUNK_BUFFER) 0.0]
  incr step
}

# ============================================================================
# AXI tree trim
# ============================================================================
# axi_clk is timed together with core_clk, so its registers are brought
# to the band's core latency at the root of their tree: first by trunk
# buffers a pitch apart across the band, each worth a trunk stage, then
# by trunk buffers beside the root. The last of these drives the wire to
# the tree, where a BUFx2 left 224 ps of slew.
# The pitch-long hops run to and fro along one row. At the height of the
# port buffer, on the north edge, three or more of them shared each gcell
# between x 106 and 208 um with the AXI and descriptor port nets, where
# global routing read 27 tracks over capacity (run t50). They run 3 um
# above the band's clock tap instead, in the band's southern rows, which
# read none there; the band then read 10, none along the hops' row (run
# t51).
set hop_row [expr {[lindex [[$block findInst $::top_band_tap] getLocation] 1] / double([$block getDefUnits]) + 3.0}]
set axi_port_buffer [[lindex [[[$block findBTerm axi_clk] getNet] getITerms] 0] getInst]
set axi_root [[$axi_port_buffer findITerm Y] getNet]

set step 0
while {$step < 24 && [llength $axi_pins]} {
  set gap [expr {[mean_latency $core_pins] - [mean_latency $axi_pins]}]
  if {$gap < 10.0} break
  if {$gap > 120.0} {
    set axi_root [trim_buffer $axi_root clk_axi_hop$step $::env(TOP_TRUNK_BUFFER) $::top_trunk_pitch $hop_row]
  } else {
    set axi_root [trim_buffer $axi_root clk_axi_trim$step $::env(TOP_TRUNK_BUFFER) 0.0]
  }
  incr step
}

# ============================================================================
# Latency budget
# ============================================================================
set slice_latency [mean_latency $slice_pins]
puts [format "Clock budget: slice clock pins %.1f ps (spread %.1f ps), slice insertion %.1f ps" \
  $slice_latency \
  [expr {[tcl::mathfunc::max {*}[lmap pin $slice_pins { get_property $pin arrival_max_rise }]] - \
         [tcl::mathfunc::min {*}[lmap pin $slice_pins { get_property $pin arrival_max_rise }]]}] \
  $::env(TOP_SLICE_INSERTION)]
puts [format "Clock budget: band core registers %.1f ps, link stage %.1f ps, AXI registers %.1f ps, target %.1f ps" \
  [mean_latency $core_pins] [mean_latency $stage_pins] [mean_latency $axi_pins] \
  [expr {$slice_latency + $::env(TOP_SLICE_INSERTION)}]]
report_clock_skew

# ============================================================================
# Band to slice repeaters
# ============================================================================
# Placement's repairs string small buffers and inverter pairs along the
# band to slice nets, and legalizing spreads them over the channels: one
# bit of cfg_req_wdata ran down the stack, back up the west edge and down
# again through 20 buffers to slice 7, and slice 7's desc_data ran up the
# east edge through inverters. Every unfixed buffer and inverter pair
# between a slice's north pins and the logic that drives or reads them is
# taken out, and the nets are buffered again on their own layers.
proc only_load {net driver} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
  set loads [lsearch -all -inline -not [$net getITerms] $driver]
  if {[llength $loads] != 1} { return "" }
  lindex $loads 0
}

proc unfixed {inst pattern} {
  expr {[string match $pattern [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
        && ![string match u_stage.* [$inst getName]]}
}

proc chain_repeaters {net seen buffers pairs} {
  upvar $seen visited $buffers found_buffers $pairs found_pairs
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[info exists visited($name)]} continue
    set visited($name) 1
    set next {}
    if {[unfixed $inst BUF*]} {
      lappend found_buffers $name
      set next [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]]
    } elseif {[unfixed $inst INV*]} {
      # An inverter pair counts when its middle net joins the two alone.
      set output [$inst findITerm Y]
      set load   [only_load [$output getNet] $output]
      if {$load ne "" && [unfixed [$load getInst] INV*] && [[$load getMTerm] getName] eq "A"
          && ![info exists visited([[$load getInst] getName])]} {
        set other [$load getInst]
        set visited([$other getName]) 1
        lappend found_pairs [list $inst $other]
        set next [list [[$inst findITerm A] getNet] [[$other findITerm Y] getNet]]
      } else {
        set input [[$inst findITerm A] getNet]
        set driver [$input getFirstOutput]
        if {$driver ne "NULL" && [unfixed [$driver getInst] INV*]
            && [only_load $input $driver] ne "" && ![info exists visited([[$driver getInst] getName])]} {
          set other [$driver getInst]
          set visited([$other getName]) 1
          lappend found_pairs [list $other $inst]
          set next [list [[$other findITerm A] getNet] [[$inst findITerm Y] getNet]]
        }
      }
    }
    foreach step $next {
      if {$step ne "NULL" && $step ne $net} { chain_repeaters $step visited found_buffers found_pairs }
    }
  }
}

array set visited {}
set stripped_buffers {}
set stripped_pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sbfd_slice"} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match hdr_* $pin] || $pin eq "core_clk"} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    chain_repeaters $net visited stripped_buffers stripped_pairs
  }
}
foreach inst [$block getInsts] {
  if {![string match u_stage.* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    chain_repeaters $net visited stripped_buffers stripped_pairs
  }
}

# An inverter pair goes by moving the loads of its output net to its
# input net, or the pins of its input net to its output net where a load
# is a port buffer under dont_touch. A pair between two such cells stays.
proc movable {iterms} {
  foreach iterm $iterms {
    if {[[$iterm getInst] isDoNotTouch]} { return 0 }
  }
  return 1
}

set kept_pairs 0
foreach pair $stripped_pairs {
  lassign $pair first second
  set input  [[$first findITerm A] getNet]
  set middle [[$first findITerm Y] getNet]
  set output [[$second findITerm Y] getNet]
  set loads  [lsearch -all -inline -not [$output getITerms] [$second findITerm Y]]
  set pins   [lsearch -all -inline -not [$input getITerms] [$first findITerm A]]
  if {[llength [$output getBTerms]] == 0 && [movable $loads]} {
    set moving $loads
    set target $input
    set emptied $output
  } elseif {[llength [$input getBTerms]] == 0 && [movable $pins]} {
    set moving $pins
    set target $output
    set emptied $input
  } else {
    incr kept_pairs
    continue
  }
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $target
  }
  odb::dbInst_destroy $first
  odb::dbInst_destroy $second
  odb::dbNet_destroy $middle
  odb::dbNet_destroy $emptied
}
puts "Band to slice repeaters: [llength $stripped_buffers] buffers and [expr {[llength $stripped_pairs] - $kept_pairs}] inverter pairs taken out"
if {[llength $stripped_buffers]} {
  remove_buffers {*}$stripped_buffers
}

# Left to repair, the new repeaters followed each net's bend: the links
# of all eight slices climbed the channels' east ends toward the
# descriptor and report receivers, 3,000 cells deep, and detailed routing
# found more nets than tracks there. So each link gets trunk buffers in
# every second channel straight above its slice pin, about 204 um apart
# on M7, and turns toward the band's logic only inside the band. A bus
# shared by all slices gets one such trunk, each buffer tapping the two
# slices below it.
#
# Repair after the tree strung four small inverters between each pair of
# trunk buffers (run t10), which took 100 ps a stage on the routed wires:
# the link from the band to slice 2 read 800 ps. The nets between the
# trunk buffers and the slice pins are therefore kept from repair, and
# only the band's end of each link, where the logic lies, is left to it.
# Routed so, a stage of 204 um took 77 ps at SS and the link to slice 7
# met with 98 ps to spare (run t12). A buffer in every channel routed to
# 585 violations that did not clear, all on M7 where the channel buffers'
# pins are reached beside slice 0 (run t11), against 10 with every second.
# A buffer in every channel on the links into the slices alone routed
# clean, but the channel below the band then held one of every such link,
# spread wide by legalizing, and setup read -183 ps before the repair of
# the routed design (run t17); every channel from the slice up to channel
# 2 read -131 ps on the global routes (run t20), against -33 ps with every
# second channel (run t19).
#
# With the link stage in the channel of slice 4, slices 0 to 3 keep that
# plan toward the band, and slices 4 to 7 end at the stage: slice 7's
# links have buffers in channels 7 and 5, slice 6's in channel 6, slice
# 5's in channel 5, and slice 4's pins reach the stage directly. The
# stage's shared buses have one buffer in channel 6 for slices 6 and 7.
# Between the stage and the band, alternate links take channels 2 and 0
# or 3 and 1, so that channels 0 and 1 each carry the links of four
# slices, as they did without the stage.
#
# An empty M7 track beside every trunk net, to take coupling off the
# 204 um runs, raised global routing's overflow from 1,294 to 5,686 and
# left 73,000 violations in detailed routing at its fifth pass (run t24),
# so the trunks keep the default rule.
set micron [$block getDefUnits]
set channel_y {}
set slice_of  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sbfd_slice"} continue
  regexp {\[(\d+)\\?\]} [$inst getName] -> index
  dict set channel_y $index [expr {[[$inst getBBox] yMax] / double($micron) + $::env(TOP_CHANNEL_HEIGHT) / 2.0}]
  dict set slice_of [$inst getName] $index
}
set last_slice [expr {$::env(TOP_SLICE_COUNT) - 1}]

proc pin_x {iterm} {
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}
}

proc link_repeater {loads x y} {
  set buffer [insert_buffer -buffer_cell $::env(TOP_TRUNK_BUFFER) \
    -load_pins [lmap pin $loads { sta::db_to_sta_pin $pin }] \
    -location [list $x $y] -buffer_name link_repeater -net_name link_net]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  lappend ::top_link_repeaters [$inst getName]
  $inst findITerm A
}

# A link ends at the band, above channel 0, or at the link stage in the
# channel of the middle slice. Buffers stand in every second channel
# counted from the slice, down to the channel next to the end.
set ::top_stage_channel [expr {$::env(TOP_SLICE_COUNT) / 2}]
set stage_channel $::top_stage_channel

# A side is told by where a cell stands, not by its name alone: the repair
# after placement puts buffers of its own (rebuffer*, load_slew*) on the
# stage's nets in the stage's channel. Told by name, such a buffer on the
# net from the stage's slice reset register to its own gates counted as
# band logic, and the net went up to the band and back through eight link
# repeaters, which missed setup into slice 7 by 476 ps (run t45 at the
# clock tree). The band side is above slice 0, the stage side the stage's
# cells and any other cell in the stage's channel between the strips.
set ::top_band_floor 0
set ::top_stage_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sbfd_slice"} continue
  set index [dict get $slice_of [$inst getName]]
  set box [$inst getBBox]
  if {$index == 0} { set ::top_band_floor [$box yMax] }
  if {$index == $stage_channel} { lappend ::top_stage_box [$box xMin] [$box yMax] [$box xMax] }
  if {$index == $stage_channel - 1} { lappend ::top_stage_box [$box yMin] }
}
# The channel between the strips: the header buffers in the strips beside
# it belong to neither side.
proc in_stage_channel {inst} {
  lassign [$inst getLocation] x y
  lassign $::top_stage_box west low east high
  expr {$x >= $west && $x < $east && $y >= $low && $y < $high}
}

proc link_end {iterms} {
  set end -1
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[string match u_stage.* [$inst getName]]
        || (![string match link_repeater* [$inst getName]] && [in_stage_channel $inst])} {
      set end $::top_stage_channel
    }
  }
  return $end
}

set ::top_link_repeaters {}
set planned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sbfd_slice"} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [regexp {^(hdr_|core_clk|scan_in|scan_out|slice_id|test_mode)} $pin]} continue
    if {[$net getSigType] in {POWER GROUND} || [dict exists $planned [$inst getName]/$pin]} continue

    set slice_pins {}
    set others {}
    foreach load [$net getITerms] {
      set owner [[$load getInst] getName]
      if {[dict exists $slice_of $owner]} {
        dict set slice_pins [dict get $slice_of $owner] $load
        dict set planned $owner/[[$load getMTerm] getName] 1
      } else {
        lappend others $load
      }
    }
    set x   [pin_x $iterm]
    set end [link_end $others]
    $net setDoNotTouch 0

    if {[dict size $slice_pins] > 1} {
      # Shared bus: the buffer in channel j feeds slices j and j + 1 and
      # the buffer two channels down. A buffer that placement's repairs
      # left under constraints may split a bus, so each part gets its own.
      set indices [lsort -integer [dict keys $slice_pins]]
      set below ""
      for {set j [expr {[lindex $indices end] - 1}]} {$j >= [lindex $indices 0]} {incr j -2} {
        set loads {}
        foreach k [list $j [expr {$j + 1}]] {
          if {[dict exists $slice_pins $k]} { lappend loads [dict get $slice_pins $k] }
        }
        if {$below ne ""} { lappend loads $below }
        if {![llength $loads]} continue
        set below [link_repeater $loads $x [dict get $channel_y $j]]
      }
    } elseif {[$iterm isOutputSignal]} {
      # Slice to band or stage: buffers from the end first, each taking
      # the one before it as its load.
      if {![llength $others]} continue
      set k [dict get $slice_of [$inst getName]]
      set loads $others
      for {set j [expr {$end + 1 + ($k - $end + 1) % 2}]} {$j <= $k} {incr j 2} {
        set loads [list [link_repeater $loads $x [dict get $channel_y $j]]]
      }
    } else {
      # Band or stage to slice: buffers from the slice pin up.
      set k [dict get $slice_of [$inst getName]]
      set loads [list $iterm]
      for {set j $k} {$j > $end} {incr j -2} {
        set loads [list [link_repeater $loads $x [dict get $channel_y $j]]]
      }
    }
  }
}

# Between the stage and the band, each link gets buffers straight above
# its stage end, in channels 2 and 0 or 3 and 1 by turns, so that the
# two channels below the band carry equal shares, as they do for the
# links of the northern slices. A link's stage end may be a flop or the
# inverter that synthesis put after a flop's QN.

proc stage_side {iterm} {
  set inst [$iterm getInst]
  expr {[regexp {^u_stage\.} [$inst getName]]
        || (![string match link_repeater* [$inst getName]] && [in_stage_channel $inst])}
}
proc band_side {iterm} {
  set inst [$iterm getInst]
  expr {![regexp {^(u_stage\.|link_repeater)} [$inst getName]]
        && [[$inst getMaster] getName] ne "sbfd_slice" && [[$iterm getMTerm] getName] ni {SI CLK}
        && [lindex [$inst getLocation] 1] >= $::top_band_floor}
}

set stage_links 0
set stage_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set stage {}
  set band  {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    if {[stage_side $iterm] && [[$iterm getMTerm] getName] ni {SI CLK}} { lappend stage $iterm }
    if {[band_side $iterm]} { lappend band $iterm }
  }
  if {[stage_side $driver] && [llength $band]} {
    dict set stage_nets [$net getName] [list out $driver $band]
  } elseif {[band_side $driver] && [llength $stage]} {
    dict set stage_nets [$net getName] [list in [lindex $stage 0] $stage]
  }
}
foreach name [lsort [dict keys $stage_nets]] {
  lassign [dict get $stage_nets $name] direction end loads
  [$block findNet $name] setDoNotTouch 0
  set x [pin_x $end]
  set first [expr {$stage_links % 2 ? $stage_channel - 1 : $stage_channel - 2}]
  if {$direction eq "in"} {
    for {set j $first} {$j >= 0} {incr j -2} {
      set loads [list [link_repeater $loads $x [dict get $channel_y $j]]]
    }
  } else {
    for {set j [expr {$first % 2}]} {$j <= $first} {incr j 2} {
      set loads [list [link_repeater $loads $x [dict get $channel_y $j]]]
    }
  }
  incr stage_links
}
puts "Band to stage repeaters: $stage_links links between the band and the link stage"
puts "Band to slice repeaters: [llength $::top_link_repeaters] trunk buffers on [dict size $planned] slice pins"

# A trunk net joins only trunk buffers, slice pins and the link stage's
# data pins. Those are kept from repair; the nets into and out of the
# band's logic are not.
proc trunk_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sbfd_slice"} continue
    if {[string match u_stage.* [$inst getName]] && [[$iterm getMTerm] getName] in {D QN}} continue
    if {![string match link_repeater* [$inst getName]]} { return 0 }
  }
  return 1
}
set trunk_nets {}
foreach name $::top_link_repeaters {
  set inst [$block findInst $name]
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if {[trunk_net $net]} { dict set trunk_nets [$net getName] 1 }
  }
}
set_dont_touch [get_nets [dict keys $trunk_nets]]
puts "Band to slice repeaters: [dict size $trunk_nets] trunk nets kept from repair"

detailed_placement
repair_design
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Repair at both corners
# ============================================================================
# Repair moves buffers that are under dont_touch, so the trunk, trim and
# link buffers are made firm first, where legalizing left them.
foreach name [concat $::top_trunk_cells $::top_link_repeaters] {
  [$block findInst $name] setPlacementStatus FIRM
}

repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

# ============================================================================
# Header hold buffers
# ============================================================================
# Hold repair buffers the header nets between the ports and the slice
# pins. Left outside the strips, those buffers stood in the channel ends
# and their wires detoured there on M5 and M7, so they join the strips'
# group and are legalized in line with their pins.
proc header_buffers {net seen} {
  upvar $seen visited
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF.*|sbfd_slice)$} [[[$iterm getInst] getMaster] getName]]} { return {} }
  }
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[info exists visited($name)] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set visited($name) 1
    if {![$inst isDoNotTouch] && [$inst getGroup] eq "NULL"} { lappend found $inst }
    foreach pin {A Y} {
      set next [[$inst findITerm $pin] getNet]
      if {$next ne "NULL" && $next ne $net} { lappend found {*}[header_buffers $next visited] }
    }
  }
  return $found
}

# Joining the group alone left each slice's buffers where the legalizer
# first found room in the strip, in the channel above the slice: global
# routing of run t40 read 2,670 tracks over capacity on M3, M5 and M7 in
# the west strip, at the ends of slice 0's pin range, where about 130
# buffers of slice 0 stood 0 to 8 um above its north edge and about 130 of
# slice 1 in the channel between slices 0 and 1, each wired back down to
# its pin. Each buffer is therefore put in line with its slice pin, in the
# middle of its strip, before legalizing.
set strips [$block findGroup strips]
set micron [$block getDefUnits]
set die    [$block getDieArea]
set west_x [expr {[$die xMin] + round($::env(TOP_STRIP_WIDTH) * $micron / 2.0)}]
set east_x [expr {[$die xMax] - round($::env(TOP_STRIP_WIDTH) * $micron / 2.0)}]
array unset visited
set header_hold 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sbfd_slice"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ![string match hdr_* $pin]} continue
    set box [$iterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {[string match hdr_in_* $pin] ? $west_x : $east_x}]
    foreach buffer [header_buffers $net visited] {
      $strips addInst $buffer
      $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] \
        [expr {$pin_y - [[$buffer getMaster] getHeight] / 2}]
      incr header_hold
    }
  }
}
puts "Header hold buffers: $header_hold moved into the edge strips, in line with their pins"
detailed_placement
check_placement -verbose
