# ============================================================================
# cts_finish.tcl : SRAM early branch, port budgets, repair
# ============================================================================
set block  [ord::get_db_block]
set micron [$block getDefUnits]

# ============================================================================
# Port budgets against the tree
# ============================================================================
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc register_latency {} {
  set sum   0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}

# ============================================================================
# SRAM early branch
# ============================================================================
# The SRAMs hang on a branch of their own from the clock root: a trunk
# buffer above the middle of the SRAM row, and one buffer in each bank's
# channel. Delay buffers go ahead of the trunk until the SRAM clock is
# within 10 ps of SLICE_SRAM_ADVANCE ahead of the registers' mean at SS.
proc insert_clock_buffer {cell pins x y name} {
  set micron [[ord::get_db_block] getDefUnits]
  set loads [lmap pin $pins { sta::db_to_sta_pin $pin }]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name $name \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]]
  lappend ::slice_sram_buffers $buffer
  [[lindex $pins 0] getNet] setSigType CLOCK
  return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

proc sram_advance {} {
  set latency [register_latency]
  set advance {}
  foreach pin $::slice_sram_clocks {
    lappend advance [expr {$latency - [clock_arrival $pin]}]
  }
  return $advance
}

set ::slice_sram_buffers {}
if {[llength $::slice_sram_clocks]} {
  set pairs [dict create]
  set row_x_min 1e12
  set row_x_max 0
  set row_y_max 0
  foreach pin $::slice_sram_clocks {
    set box [[$pin getInst] getBBox]
    regexp {u_bank(\d+)_col} [[$pin getInst] getName] -> bank
    dict lappend pairs $bank $pin
    set row_x_min [expr {min($row_x_min, [$box xMin])}]
    set row_x_max [expr {max($row_x_max, [$box xMax])}]
    set row_y_max [expr {max($row_y_max, [$box yMax])}]
    $pin connect $::slice_sram_root
  }

  set trunk [insert_clock_buffer BUFx12_ASAP7_75t_L $::slice_sram_clocks \
    [expr {($row_x_min + $row_x_max) / 2}] [expr {$row_y_max + $micron}] sram_clock_trunk]

  dict for {bank pins} $pairs {
    set boxes [lmap pin $pins { [$pin getInst] getBBox }]
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes { $box xMax }]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes { $box xMin }]]
    set y     [[[lindex $pins 0] getBBox] yCenter]
    insert_clock_buffer BUFx12f_ASAP7_75t_L $pins [expr {($x_min + $x_max) / 2}] $y sram_clock_bank$bank
  }

  detailed_placement
  estimate_parasitics -placement
  set step 0
  set most [expr {$::env(SLICE_SRAM_ADVANCE) + 10.0}]
  while {[tcl::mathfunc::max {*}[sram_advance]] > $most && $step < 10} {
    lassign [$trunk getLocation] x y
    insert_clock_buffer BUFx2_ASAP7_75t_L [list [$trunk findITerm A]] $x $y sram_clock_delay$step
    detailed_placement
    estimate_parasitics -placement
    incr step
  }

  set_dont_touch $::slice_sram_buffers
  set latency [register_latency]
  foreach pin $::slice_sram_clocks advance [sram_advance] {
    puts [format "Clock tree: %s at %.1f ps, %.1f ps ahead of the registers' mean %.1f ps" \
      [[$pin getInst] getName] [clock_arrival $pin] $advance $latency]
  }
}

# ============================================================================
# Repair at both corners
# ============================================================================
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
check_placement -verbose
