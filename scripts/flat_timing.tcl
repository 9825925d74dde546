# ============================================================================
# flat_timing.tcl : top and slices timed flat, every mode and corner
# ============================================================================
# Run as: sta -exit scripts/flat_timing.tcl, from the repository root.
# Each mode runs in a session of its own, since a session holds one SDC.

set root  [pwd]
set kit   $::env(FLOW_HOME)/platforms/asap7
set modes {func shift}

proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set top_results   [setting FLAT_TOP_RESULTS   $root/build/sbfd_top/results/asap7/sbfd_top/base]
set slice_results [setting FLAT_SLICE_RESULTS $root/build/sbfd_slice/results/asap7/sbfd_slice/base]
set top_netlist   [setting FLAT_TOP_NETLIST   $top_results/6_final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST $slice_results/6_final.v]
set top_spef      [setting FLAT_TOP_SPEF      $top_results/6_final.spef]
set slice_spef    [setting FLAT_SLICE_SPEF    $slice_results/6_final.spef]
set report        [setting FLAT_REPORT        $root/build/flat_timing]

proc fail {message} {
  puts "flat_timing: FAIL, $message"
  exit 1
}

# ============================================================================
# Modes
# ============================================================================
if {![info exists ::env(FLAT_MODE)]} {
  file mkdir $report
  set failed {}
  foreach mode $modes {
    set ::env(FLAT_MODE) $mode
    if {[catch {exec [info nameofexecutable] -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $mode
    }
  }
  if {[llength $failed]} { fail "modes $failed" }
  puts "flat_timing: PASS, modes $modes"
  exit 0
}
set mode $::env(FLAT_MODE)

# ============================================================================
# Inputs
# ============================================================================
set inputs [list $top_netlist $slice_netlist $top_spef $slice_spef $root/constraints/sbfd_top/$mode.sdc]
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} { fail "$mode: cannot read $file" }
}

# ============================================================================
# Libraries
# ============================================================================
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L SL R} {
    set dir $kit/lib/NLDM
    read_liberty -corner $corner $dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x64.lib
}

# ============================================================================
# Netlists and parasitics
# ============================================================================
if {[catch {
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design sbfd_top
} message]} { fail "$mode: $message" }

set slices [get_cells -filter "ref_name == sbfd_slice" *]
if {[llength $slices] != 8} { fail "$mode: [llength $slices] slice instances linked, expected 8" }

# ASAP7 has one set of extraction rules, so both corners read the same
# parasitics.
foreach corner {slow fast} {
  read_spef -corner $corner $top_spef
  foreach slice $slices {
    read_spef -corner $corner -path [get_full_name $slice] $slice_spef
  }
}

# ============================================================================
# Constraints
# ============================================================================
set ::clock_tree_built 1
if {[catch {source $root/constraints/sbfd_top/$mode.sdc} message]} { fail "$mode: $message" }
set_propagated_clock [all_clocks]

# The SRAM has a typical view only, so it gets twice the cells' derate,
# as in the slice's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ============================================================================
# Checks
# ============================================================================
set log $report/$mode.rpt
report_parasitic_annotation > $log
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded >> $log
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded >> $log
report_check_types -max_slew -max_capacitance -violators >> $log

set misses {}
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold  [worst_slack -min -corner $corner]
  puts [format "flat_timing: %s %s setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
  if {$setup < 0} { lappend misses "$corner setup" }
  if {$hold  < 0} { lappend misses "$corner hold" }
}

# The annotation summary of this timer miscounts nets read into an
# instance path. So the nets behind the first cells on each slice's
# clock, and the top's clock net, are read back instead: each group must
# hold wire capacitance at each corner.
proc wired {nets corner file} {
  foreach net $nets {
    report_net -corner $corner -digits 4 $net > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp {Wire capacitance: ([\d.]+)} $text -> capacitance] && $capacitance > 0.0} { return 1 }
  }
  return 0
}

set groups [list core_clk]
foreach slice $slices {
  set loads [get_pins -of_objects [get_nets [get_full_name $slice]/core_clk] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"]
  lappend groups [lmap net [get_nets -of_objects $outputs] { get_full_name $net }]
}
set bare {}
foreach corner {slow fast} {
  foreach group $groups {
    if {![wired $group $corner $report/$mode.net]} { lappend bare "[lindex $group 0] at $corner" }
  }
}
file delete $report/$mode.net
if {[llength $bare]} { lappend misses "no parasitics on [join $bare {, }]" }

if {[llength $misses]} { fail "$mode: [join $misses {, }], see $log" }
puts "flat_timing: $mode met at both corners"
exit 0
