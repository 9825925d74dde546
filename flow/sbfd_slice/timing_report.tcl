# ============================================================================
# timing_report.tcl : slack, checks and clocks of a routed level
# ============================================================================
# Run once for each corner and mode, with that corner alone loaded.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The mode's own constraints take the port budgets from the clock tree's
# mean arrival, which they measure only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set mode   $::env(REPORT_MODE)

if {[info exists ::env(REPORT_SDC_OUT)]} {
  write_sdc $::env(REPORT_SDC_OUT)
}

sta::redirect_file_begin $::env(REPORT_FILE)
puts "==== $::env(DESIGN_NAME) mode $mode corner $corner"
puts ""

# ============================================================================
# Summary
# ============================================================================
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts ""
report_check_types -max_delay -min_delay -recovery -removal -max_slew -max_capacitance -max_fanout \
  -min_pulse_width -digits 1

# ============================================================================
# Port groups
# ============================================================================
# Worst slack from each input group and to each output group, with the
# outside delay of the mode's constraints.
puts ""
puts [format "%-14s %-6s %10s %10s" "ports" "dir" "setup_ps" "hold_ps"]
foreach {pattern direction} {
  hdr_in_*     input   hdr_out_*    output
  p*_hdr_in_*  input   p*_hdr_out_* output
  desc_*       input   desc_*       output
  s_axi_*      input   s_axi_*      output
  tod_time*    input   cfg_req_*    input
  cfg_rsp_*    output  rpt_*        output
  time_now*    input   scan_in*     input
  scan_out*    output
} {
  set ports [get_ports -quiet $pattern -filter "direction == $direction"]
  if {![llength $ports]} continue
  set slack {}
  foreach delay {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
    }
    set worst ""
    foreach path $paths {
      set value [get_property $path slack]
      if {$worst eq "" || $value < $worst} { set worst $value }
    }
    lappend slack [expr {$worst eq "" ? "untimed" : [format %.1f $worst]}]
  }
  puts [format "%-14s %-6s %10s %10s" $pattern $direction {*}$slack]
}

# ============================================================================
# Clock insertion
# ============================================================================
puts ""
report_clock_latency -digits 1
foreach clock [all_clocks] {
  puts [format "mean insertion of %s at its registers: %.1f ps" [get_name $clock] \
    [mean_clock_arrival [get_name $clock]]]
}

# ============================================================================
# Worst paths
# ============================================================================
puts ""
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1
sta::redirect_file_end
