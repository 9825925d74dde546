# ============================================================================
# cts_finish.tcl : band and AXI latency trim, port budgets, repair
# ============================================================================
set block [ord::get_db_block]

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

# A trim buffer goes between a tree's root net and all its loads, and its
# output becomes the new root net. It stands beside the root's driver, or
# a given distance across the die from it, where the wire adds delay.
proc trim_buffer {net name cell reach} {
  set block  [ord::get_db_block]
  set micron [$block getDefUnits]
  set die_w  [expr {[[$block getDieArea] xMax] / double($micron)}]
  set driver [$net getFirstOutput]
  set loads  [lsearch -all -inline -not [$net getITerms] $driver]
  lassign [[$driver getInst] getLocation] x y
  set x [expr {$x / double($micron)}]
  set x [expr {$x + $reach < $die_w - 8.0 ? $x + $reach : $x - $reach}]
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
# while it is late, until the two are within 10 ps at SS.
set slice_pins {}
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sbfd_slice"} {
    lappend slice_pins [sta::db_to_sta_pin [$inst findITerm core_clk]]
    lappend leaf_nets [[$inst findITerm core_clk] getNet]
  }
}
set core_pins [all_registers -rise_clock core_clk -clock_pins]
set axi_pins  [all_registers -rise_clock axi_clk -clock_pins]
set band_root [[[$block findInst $::top_band_tap] findITerm Y] getNet]

set step 0
while {$step < 24} {
  set target [expr {[mean_latency $slice_pins] + $::env(TOP_SLICE_INSERTION)}]
  set gap [expr {$target - [mean_latency $core_pins]}]
  if {abs($gap) < 10.0} break
  if {$gap > 0} {
    set band_root [trim_buffer $band_root clk_band_trim$step $::env(TOP_TRIM_BUFFER) 0.0]
  } else {
    set leaf_nets [lmap net $leaf_nets { trim_buffer $net clk_leaf_trim$step $::env(TOP_TRIM_BUFFER) 0.0 }]
  }
  incr step
}

# ============================================================================
# AXI tree trim
# ============================================================================
# axi_clk is timed together with core_clk, so its registers are brought
# to the band's core latency at the root of their tree: first by trunk
# buffers a pitch apart across the band, each worth a trunk stage, then
# by small buffers beside the root.
set axi_port_buffer [[lindex [[[$block findBTerm axi_clk] getNet] getITerms] 0] getInst]
set axi_root [[$axi_port_buffer findITerm Y] getNet]

set step 0
while {$step < 24 && [llength $axi_pins]} {
  set gap [expr {[mean_latency $core_pins] - [mean_latency $axi_pins]}]
  if {$gap < 10.0} break
  if {$gap > 120.0} {
    set axi_root [trim_buffer $axi_root clk_axi_hop$step $::env(TOP_TRUNK_BUFFER) $::top_trunk_pitch]
  } else {
    set axi_root [trim_buffer $axi_root clk_axi_trim$step $::env(TOP_TRIM_BUFFER) 0.0]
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
puts [format "Clock budget: band core registers %.1f ps, AXI registers %.1f ps, target %.1f ps" \
  [mean_latency $core_pins] [mean_latency $axi_pins] [expr {$slice_latency + $::env(TOP_SLICE_INSERTION)}]]
report_clock_skew

# ============================================================================
# Repair at both corners
# ============================================================================
# Repair moves buffers that are under dont_touch, so the trunk and trim
# buffers are made firm first, where legalizing left them.
foreach name $::top_trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
}

repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
