# ============================================================================
# cts_trunk.tcl : balanced core clock trunk to the slices and band
# ============================================================================
# The trunk is a binary tree over the slice stack. Its root stands in the
# channel between slices 3 and 4, fed along that channel from the core_clk
# pin, and each node stands in the channel midway between the two halves
# that it drives, so sibling wires are equally long. At the last level
# the two leaves of a pair stand half a pitch to either side of the
# slices' clock pin, which makes both of the node's wires one pitch long
# and every leaf wire half a pitch. Only the band's own tree is left to
# the tree builder.

# The flow sources this file inside a procedure, so the values that the
# procedures below share are made global.
global clock_pins pitch cell node_x other_x trunk_cells trunk_spots

set block  [ord::get_db_block]
set micron [$block getDefUnits]
set die_w  [expr {[[$block getDieArea] xMax] / double($micron)}]
set cell   $::env(TOP_TRUNK_BUFFER)
set count  $::env(TOP_SLICE_COUNT)

# ============================================================================
# Slice clock pins
# ============================================================================
set clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sbfd_slice"} continue
  regexp {\[(\d+)\\?\]} [$inst getName] -> index
  set iterm [$inst findITerm core_clk]
  set box [$iterm getBBox]
  dict set clock_pins $index [list $iterm \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
    [expr {[[$inst getBBox] yMax] / double($micron)}]]
}
if {[dict size $clock_pins] != $count} { error "found [dict size $clock_pins] slice clock pins, expected $count" }

set pin_x   [lindex [dict get $clock_pins 0] 1]
set pitch   [expr {[lindex [dict get $clock_pins 0] 2] - [lindex [dict get $clock_pins 1] 2]}]
set half    [expr {$pitch / 2.0}]
set side    [expr {$pin_x + $half < $die_w - $::env(TOP_STRIP_WIDTH) ? 1 : -1}]
set node_x  [expr {$pin_x + $side * $half}]
set other_x [expr {$pin_x - $side * $half}]

proc channel_y {index} {
  global clock_pins
  expr {[lindex [dict get $clock_pins $index] 2] + $::env(TOP_CHANNEL_HEIGHT) / 2.0}
}

# ============================================================================
# Band loads
# ============================================================================
set core_net [[$block findBTerm core_clk] getNet]
set band_loads {}
set stage_loads {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sbfd_slice"} continue
  if {[string match u_stage.* [$inst getName]]} {
    lappend stage_loads $iterm
  } else {
    lappend band_loads $iterm
  }
}

# ============================================================================
# Trunk
# ============================================================================
# Each call buffers the loads of slices lo to hi (and of the band, where
# given) behind a node placed at the channel between the two halves. A
# node more than one pitch from its parent gets a repeater in each channel
# between, so sibling paths keep equal stage counts as well as lengths.
set trunk_cells {}
set trunk_spots {}

# Buffers that share a spot, such as a node and the repeater of the branch
# above it, are stacked two rows apart, or legalizing would move one far.
proc trunk_buffer {loads x y name} {
  global cell trunk_cells trunk_spots
  set key [format %.1f,%.1f $x $y]
  set stack [expr {[dict exists $trunk_spots $key] ? [dict get $trunk_spots $key] : 0}]
  dict set trunk_spots $key [expr {$stack + 1}]
  set y [expr {$y + ($stack % 2 ? 1 : -1) * (($stack + 1) / 2) * 0.54}]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap pin $loads { sta::db_to_sta_pin $pin }] \
    -load_pins_on_diff_nets -location [list $x $y] -buffer_name $name -net_name $name]
  lappend trunk_cells [get_full_name $buffer]
  [[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A
}

proc trunk_node {lo hi x extra parent} {
  global clock_pins node_x other_x
  set loads $extra
  for {set k $lo} {$k <= $hi} {incr k} { lappend loads [lindex [dict get $clock_pins $k] 0] }
  set channel [expr {$lo == $hi ? $lo : ($lo + $hi + 1) / 2}]
  set name [expr {$lo == $hi ? "clk_leaf_$lo" : "clk_trunk_${lo}_$hi"}]
  set input [trunk_buffer $loads $x [channel_y $channel] $name]

  if {$parent ne "" && abs($parent - $channel) > 1} {
    set step [expr {$parent > $channel ? 1 : -1}]
    for {set between [expr {$channel + $step}]} {$between != $parent} {incr between $step} {
      set input [trunk_buffer [list $input] $x [channel_y $between] clk_repeat_${lo}_${hi}_$between]
    }
  }
  if {$lo == $hi} return

  set middle [expr {($lo + $hi + 1) / 2}]
  if {$hi - $lo == 1} {
    trunk_node $lo $lo $node_x {} $channel
    trunk_node $hi $hi $other_x {} $channel
  } else {
    trunk_node $lo [expr {$middle - 1}] $node_x [expr {$lo == 0 ? $extra : {}}] $channel
    trunk_node $middle $hi $node_x {} $channel
  }
}

# The band hangs on the node of slices 0 and 1, the one nearest to it,
# and its tap is trimmed after the tree is built.
trunk_node 0 [expr {$count - 1}] $node_x $band_loads ""
set band_y [expr {[lindex [dict get $clock_pins 0] 2] + $::env(TOP_CHANNEL_HEIGHT) + 1.0}]
set tap [[trunk_buffer $band_loads $node_x $band_y clk_band_tap] getInst]
set ::top_band_tap [$tap getName]

# The root stands above the slices' clock pins, so the wire from core_clk
# runs along its channel with a repeater every pitch. This part is common
# to every sink and adds no skew.
set root [[ord::get_db_block] findInst [lindex $trunk_cells 0]]
set input [$root findITerm A]
set root_y [channel_y [expr {$count / 2}]]
for {set x [expr {$node_x - $pitch}]} {$x > 0} {set x [expr {$x - $pitch}]} {
  set input [trunk_buffer [list $input] [expr {max($x, $::env(TOP_STRIP_WIDTH) / 2)}] $root_y clk_entry]
}
set input [trunk_buffer [list $input] [expr {$::env(TOP_STRIP_WIDTH) / 2}] $root_y clk_entry]

# The link stage hangs on the leaf of the slice below it, in the same
# channel, so that it starts at the slices' clock pin latency and its own
# tree and trim make up the slices' insertion delay, as the band's do.
if {![llength $stage_loads]} { error "no clock pins of the link stage (u_stage)" }
set stage_slice [expr {$count / 2}]
set stage_leaf  [[lindex [dict get $clock_pins $stage_slice] 0] getNet]
set stage_tap [[trunk_buffer $stage_loads [lindex [dict get $clock_pins $stage_slice] 1] \
  [channel_y $stage_slice] clk_stage_tap] getInst]
[$stage_tap findITerm A] disconnect
[$stage_tap findITerm A] connect $stage_leaf
set ::top_stage_tap [$stage_tap getName]

set_dont_touch [get_cells $trunk_cells]
set ::top_trunk_cells $trunk_cells
set ::top_trunk_pitch $pitch
puts "Clock trunk: [llength $trunk_cells] buffers, pitch [format %.3f $pitch] um, nodes at x [format %.3f $node_x] um"

# ============================================================================
# Trees left to the tree builder
# ============================================================================
# The band's core tree grows from the tap, and the AXI and time-of-day
# trees from their port buffers. A net behind a clock gate gets a tree
# only when it is listed, and listed together with the roots its branch
# is not balanced against them: the gated registers came 150 ps after the
# free ones. So the gated trees are built first, and the roots' trees
# then take the gates' own insertion delay into account.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_args [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -max_skew 20]
if {[llength $gated_nets]} {
  clock_tree_synthesis {*}$tree_args -clk_nets $gated_nets
}

# The link stage's tree is built on its own as well. Built together with
# the band's, none of the tree builder's buffers joined the band's group
# (run t26), whose fence then kept them below the band.
clock_tree_synthesis {*}$tree_args -clk_nets [[[$stage_tap findITerm Y] getNet] getName]

set root_nets [list [[$tap findITerm Y] getNet]]
foreach port {axi_clk tod_clk} {
  set net [[$block findBTerm $port] getNet]
  set root $net
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL"} { set root [$output getNet] }
  }
  lappend root_nets $root
}

set ::env(CTS_ARGS) [concat $tree_args -clk_nets [list [lmap net $root_nets { $net getName }]]]
