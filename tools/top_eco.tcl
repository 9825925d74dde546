# ============================================================================
# top_eco.tcl : clock balance and timing repair on the routed top
# ============================================================================
# The flow sources this file in the filler step, on the routed database,
# before the fillers go in.
#
# First the band's registers are balanced against the slices' clock pins,
# and the register clock against the core clock, on extracted wires: the
# clock wires extract 10 to 25% faster than the global routes estimate,
# the register clock's hops across the band most (run t12). Each change is
# placed, routed and extracted again. Then rounds of repair mend setup,
# hold and the electrical limits and route the changed nets again. Every
# figure here is read on sign-off's extraction, since the router's own
# read the M7 link stages up to 32 ps faster each, and the repair left
# sign-off at -33 ps where it read +0.3 ps (runs t21 and x5).

# The filler step sets no cell apart, where every other step takes the
# flow's list: without it, hold repair here used 277 HB1xp67 and HB2xp67
# cells (run t19), which the platform's list bars.
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Sign-off's parasitics
# ============================================================================
source [file join [file dirname [info script]] top_parasitics.tcl]

set ::eco_def   $::env(RESULTS_DIR)/5_3_eco.def
set ::eco_spef  $::env(RESULTS_DIR)/5_3_eco.spef
set ::eco_route [list -droute_end_iter 20 -droute_time_limit $::env(TOP_ECO_ROUTE_SECONDS) -verbose 0]

proc eco_read {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::eco_spef
  }
}

proc eco_extract {} {
  write_def $::eco_def
  top_signoff_extract $::eco_def $::eco_spef
  eco_read
}

# The SDC's port budgets ask for clock arrivals, so it is sourced on the
# extracted wires, and the file is read again after it, as sign-off does.
eco_extract
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
eco_read

# Sign-off's timer checks slew on nets that the case analysis holds, such
# as the inverted test_mode across the band (330 ps in run x5), where the
# router's timer gives them none. The slew count and the repair of the
# electrical limits therefore run with test_mode free, and the SDC's
# value is set again after them.
proc eco_slew_count {} {
  unset_case_analysis [get_ports test_mode]
  set count [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports test_mode]
  return $count
}

proc eco_figures {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [eco_slew_count]
}

proc eco_report {label} {
  lassign [eco_figures] setup hold slews
  puts [format "ECO %s: setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
    $label $setup $hold $slews]
}

eco_report routed

# ============================================================================
# Clock balance
# ============================================================================
source $::env(TOP_FLOW)/clock_balance.tcl

proc eco_settle {} {
  detailed_placement
  foreach inst $::cb_added { $inst setPlacementStatus FIRM }
  global_route -end_incremental
  detailed_route {*}$::eco_route
  eco_extract
}

cb_balance eco_settle eco
report_clock_skew
eco_report balanced

# ============================================================================
# Trunk splits
# ============================================================================
# The trunk nets between link buffers are kept from repair. A run into or
# out of a link buffer whose far end reads over TOP_ECO_TRUNK_SLEW on
# sign-off's parasitics gets a trunk buffer in the channel nearest its
# middle, straight above its load, and both halves stay kept from repair.
proc eco_channels {} {
  set block  [ord::get_db_block]
  set micron [$block getDefUnits]
  set heights {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sbfd_slice"} {
      lappend heights [expr {[[$inst getBBox] yMax] / double($micron) + $::env(TOP_CHANNEL_HEIGHT) / 2.0}]
    }
  }
  lsort -real $heights
}

proc eco_pin_xy {iterm} {
  set micron [[ord::get_db_block] getDefUnits]
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

proc eco_split_trunks {} {
  set block    [ord::get_db_block]
  set channels [eco_channels]
  set splits   {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set trunk 0
    foreach iterm [$net getITerms] {
      if {[regexp {^(link_repeater|trunk_split)} [[$iterm getInst] getName]]} { set trunk 1 }
    }
    if {!$trunk} continue
    lassign [eco_pin_xy $driver] -> driver_y
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      set pin [sta::db_to_sta_pin $iterm]
      set slew [get_property $pin slew_max]
      if {$slew <= $::env(TOP_ECO_TRUNK_SLEW)} continue
      lassign [eco_pin_xy $iterm] x load_y
      set middle [expr {($driver_y + $load_y) / 2.0}]
      set best ""
      foreach y $channels {
        if {abs($y - $driver_y) < 20.0 || abs($y - $load_y) < 20.0} continue
        if {$y < min($driver_y, $load_y) || $y > max($driver_y, $load_y)} continue
        if {$best eq "" || abs($y - $middle) < abs($best - $middle)} { set best $y }
      }
      if {$best eq ""} {
        puts [format "ECO trunk split: %s reads %.1f ps with no channel between its ends" [get_full_name $pin] $slew]
        continue
      }
      lappend splits [list $net $pin $x $best $slew]
    }
  }
  if {![llength $splits]} { return 0 }

  global_route -start_incremental
  set added {}
  foreach split $splits {
    lassign $split net pin x y slew
    $net setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $::env(TOP_TRUNK_BUFFER) -load_pins [list $pin] \
      -location [list $x $y] -buffer_name trunk_split -net_name trunk_split]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
    lappend added $inst
    puts [format "ECO trunk split: %s read %.1f ps, %s at %.1f um" [get_full_name $pin] $slew [$inst getName] $y]
  }
  detailed_placement
  foreach inst $added { $inst setPlacementStatus FIRM }
  global_route -end_incremental
  detailed_route {*}$::eco_route
  eco_extract
  return [llength $added]
}

puts "ECO trunk split: [eco_split_trunks] runs split"
eco_report split

# ============================================================================
# Repair rounds
# ============================================================================
# A round whose misses weigh more than before it is taken back with its
# wires: the setup and hold misses in ps, and 10 ps for each pin over the
# slew limit. Taking back a round for any one of them growing undid a
# round that took setup from -96.6 ps to about -33 ps (run t28). The
# rounds end there, once nothing misses, or after a round that gained
# nothing.
proc eco_misses {} {
  lassign [eco_figures] setup hold slews
  set hold_miss [expr {min($hold - $::env(TOP_ECO_HOLD_MARGIN), 0.0)}]
  expr {min($setup, 0.0) + $hold_miss - 10.0 * $slews}
}

for {set round 1} {$round <= $::env(TOP_ECO_ROUNDS)} {incr round} {
  set before [eco_misses]
  if {$before == 0} break

  begin_trial
  global_route -start_incremental
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin 0 -repair_tns 100
  repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::eco_route
  eco_extract

  set after [eco_misses]
  eco_report "round $round"
  if {$after < $before} {
    end_trial -undo
    eco_report "round $round undone"
    break
  }
  end_trial -keep
  if {$after == $before} break
}

# ============================================================================
# Figures
# ============================================================================
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -max_capacitance -violators -digits 1
set_case_analysis 0 [get_ports test_mode]
