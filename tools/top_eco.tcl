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
# Each route is bounded by its iterations, never by wall time, so that the
# layout does not depend on the machine's speed or load.
set ::eco_route [list -droute_end_iter $::env(TOP_ECO_ROUTE_ITERATIONS) -verbose 0]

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
# Each port budget counts from the register nearest the clock's mean
# arrival, chosen as the file is sourced. Sourced only here, before the
# balance, run t35's budgets counted from a register that the balance and
# the trims then moved: the header inputs into the slices read 24.3 ps of
# hold at FF at the mends, 4.7 ps in the final report, which kept that
# register, and 12.9 ps with the file sourced on the final layout, as
# sign-off sources it, which chooses another. The file is therefore
# sourced again before the mends and after the trims. The rounds keep the
# budgets sourced here: sourced again after the balance, run t36's first
# full round took setup from -96.6 ps to -232.7 ps, both first rounds were
# undone, and the rounds ended at -96 ps.
proc eco_constrain {} {
  set ::clock_tree_built 1
  source $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  eco_read
}

eco_extract
eco_constrain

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

# The registers on port paths of core_clk, by their clock pins: those
# that an input other than a clock reaches, or that reach an output,
# leaving out the slices, which are no registers of the top's tree.
proc eco_port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {core_clk axi_clk}} { lappend inputs $port }
  }
  set cells [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  set pins {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || ![dict exists $cells [get_full_name $cell]]} continue
    lappend pins $pin
  }
  return $pins
}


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

# With ONLY, a list of load pins, just those are split.
proc eco_split_trunks {{only {}}} {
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
      if {[llength $only] && [get_full_name $pin] ni $only} continue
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
# round that took setup from -96.6 ps to about -33 ps (run t28).
#
# A round repairs the electrical limits, setup and hold ("full"), or
# setup without the last steps of setup repair, which change the clock
# tree and close near misses at a high price, and hold ("plain"). The
# rounds run the full kind until one gains nothing, and then switch
# kinds, since the same round on the same layout does the same again:
# on run t33 the third full round took setup from -59.4 ps to -400.6 ps
# and was undone, which had ended the rounds there. They end once nothing
# misses, after two rounds in a row that gained nothing, or after
# TOP_ECO_ROUNDS.
proc eco_misses {} {
  lassign [eco_figures] setup hold slews
  set hold_miss [expr {min($hold - $::env(TOP_ECO_HOLD_MARGIN), 0.0)}]
  expr {min($setup, 0.0) + $hold_miss - 10.0 * $slews}
}

# One round of KIND; returns 1 if it was kept and gained, else 0.
proc eco_round {label kind} {
  set before [eco_misses]
  begin_trial
  global_route -start_incremental
  if {$kind eq "full"} {
    unset_case_analysis [get_ports test_mode]
    repair_design
    set_case_analysis 0 [get_ports test_mode]
    repair_timing -setup -setup_margin 0 -repair_tns 100
  } else {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
  }
  repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::eco_route
  eco_extract

  set after [eco_misses]
  eco_report "$label ($kind)"
  if {$after < $before} {
    end_trial -undo
    eco_report "$label undone"
    return 0
  }
  end_trial -keep
  expr {$after > $before}
}

# Rounds numbered from FIRST up to LAST; returns the next number.
proc eco_rounds {first last} {
  set kind full
  set idle 0
  for {set round $first} {$round <= $last} {incr round} {
    if {[eco_misses] == 0 || $idle >= 2} break
    if {[eco_round "round $round" $kind]} {
      set idle 0
    } else {
      incr idle
      set kind [expr {$kind eq "full" ? "plain" : "full"}]
    }
  }
  return $round
}

set ::eco_next_round [eco_rounds 1 $::env(TOP_ECO_ROUNDS)]

# ============================================================================
# Last mends
# ============================================================================
# Two kinds of miss outlast the rounds (run t32):
# - Slew on a net that the router leads round the crowded stage channel:
#   two links from slice 4 into the link stage span 25 and 38 um but were
#   routed over 294 and 317 um, up M7 to the next channel and back, and
#   read 354 and 349 ps at their loads. The repair buffers them on its
#   estimate of a straight route, and detailed routing takes the same way
#   round again. Their drivers become the strongest buffer of their
#   threshold voltage, and their wires are routed anew.
# - Hold at the slices' header inputs: timed flat, with the slice's own
#   wires and tree, these read 7 ps less than by the slice's timing view
#   (flat timing on run t32: -1.7 ps at FF where the top read +5.4 ps).
#   Each slice input under TOP_ECO_SLICE_HOLD_MARGIN at FF, whose setup
#   slack exceeds TOP_ECO_SLICE_HOLD_SETUP, gets a buffer in front of its
#   pin.
proc eco_slew_pins {} {
  unset_case_analysis [get_ports test_mode]
  with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
  set_case_analysis 0 [get_ports test_mode]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

proc eco_mend {} {
  # The drivers to make stronger, and the slice inputs to pad.
  set drivers {}
  foreach name [eco_slew_pins] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { puts "ECO mend: $name is no pin, left"; continue }
    set net    [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { puts "ECO mend: $name has no driver, left"; continue }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^BUFx[0-9a-z]+_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
      puts "ECO mend: $name is driven by [$inst getName] ($master), left"
      continue
    }
    lappend drivers [list $name $inst $net $master $::env(TOP_ECO_MEND_BUFFER)_ASAP7_75t_$vt]
  }
  set pads {}
  foreach slice [get_cells -filter "ref_name == sbfd_slice" *] {
    foreach pin [get_pins -of_objects $slice -filter "direction == input"] {
      # Never a clock pin: on run t33 the pads went in front of six
      # slices' core_clk pins, and hold at their header inputs fell to
      # -8.8 ps.
      if {[sta::is_clock $pin] || [string match *clk* [get_full_name $pin]]} continue
      set hold [get_property $pin slack_min]
      if {$hold eq "" || $hold >= $::env(TOP_ECO_SLICE_HOLD_MARGIN)} continue
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup < $::env(TOP_ECO_SLICE_HOLD_SETUP)} {
        puts [format "ECO mend: %s hold %.1f ps, setup %s ps, left" [get_full_name $pin] $hold $setup]
        continue
      }
      lappend pads $pin
    }
  }
  if {![llength $drivers] && ![llength $pads]} { return 0 }

  global_route -start_incremental
  foreach item $drivers {
    lassign $item name inst net master strong
    if {$master ne $strong} { replace_cell [get_cells [$inst getName]] $strong }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "ECO mend: $name, driver [$inst getName] from $master to $strong, wire routed anew"
  }
  # A pad joins its driver's group, so that one on a header net stands in
  # the edge strip beside its pin, as the header's other buffers do.
  set block [ord::get_db_block]
  set padded 0
  foreach pin $pads {
    set iterm  [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    set group  NULL
    if {$driver ne "NULL"} { set group [[$driver getInst] getGroup] }
    lassign [eco_pin_xy $iterm] x y
    if {[catch {insert_buffer -buffer_cell $::env(TOP_HOLD_BUFFER) -load_pins [list $pin] \
                  -location [list $x $y] -buffer_name slice_hold -net_name slice_hold} buffer]} {
      puts "ECO mend: [get_full_name $pin] took no buffer: $buffer"
      continue
    }
    if {$group ne "NULL"} { $group addInst [$block findInst [get_full_name $buffer]] }
    incr padded
  }
  puts "ECO mend: [llength $drivers] drivers made stronger, $padded of [llength $pads] slice inputs padded for hold"
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::eco_route
  eco_extract
  return 1
}

# The slice inputs' hold after the mends, at the fast corner.
proc eco_slice_hold {} {
  set worst ""
  foreach slice [get_cells -filter "ref_name == sbfd_slice" *] {
    foreach pin [get_pins -of_objects $slice -filter "direction == input"] {
      if {[sta::is_clock $pin] || [string match *clk* [get_full_name $pin]]} continue
      set hold [get_property $pin slack_min]
      if {$hold ne "" && ($worst eq "" || $hold < $worst)} { set worst $hold }
    }
  }
  return $worst
}

eco_constrain
eco_report "constraints sourced again"
set before [eco_misses]
puts [format "ECO slice inputs: worst hold %.1f ps" [eco_slice_hold]]
begin_trial
# A link whose slew the rounds took over the limit after the first split
# has a driver that is the mend buffer already: on run t51 a 203 um link
# at the east end of channels 2 to 0, routed over 226 um, read 326.4 ps
# through all seven rounds and the mend. Such links are split once more,
# in the channel between their ends, before the mends.
set slew_pins [eco_slew_pins]
set split [expr {[llength $slew_pins] ? [eco_split_trunks $slew_pins] : 0}]
puts "ECO trunk split: $split runs split after the rounds"
if {[eco_mend] + $split} {
  set after [eco_misses]
  eco_report mended
  puts [format "ECO slice inputs: worst hold %.1f ps" [eco_slice_hold]]
  if {$after < $before} {
    end_trial -undo
    eco_report "mends undone"
  } else {
    end_trial -keep
  }
} else {
  end_trial -keep
}

# ============================================================================
# Port register skew
# ============================================================================
# The trims of the band's late leaves come last: run before the rounds
# (run t34), they sent the rounds another way, which ended at -35.5 ps
# where run t32's rounds had reached -4.8 ps. On t32 the registers of the
# leaves that they move had 35 ps or more of setup slack at their inputs.
cb_port_skew eco_settle [eco_port_registers] $::env(TOP_ECO_PORT_SKEW)
eco_constrain
eco_report "port skew"

# The mends and trims move setup and hold again, so up to two more rounds
# follow, each kept only if it gains.
eco_rounds $::eco_next_round [expr {$::eco_next_round + 1}]

# ============================================================================
# Figures
# ============================================================================
set registers [eco_port_registers]
set mean [cb_mean $registers]
set arrivals [lmap pin $registers { expr {[get_property $pin arrival_max_rise] - $mean} }]
puts [format "ECO port skew: %d registers, from %.1f to +%.1f ps about the mean" \
  [llength $registers] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -max_capacitance -violators -digits 1
set_case_analysis 0 [get_ports test_mode]
