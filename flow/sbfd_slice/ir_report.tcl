# ============================================================================
# ir_report.tcl : static drop on each rail of the routed slice
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Each SRAM draws the 3 mW that the drop limit counts for it, in place of
# the figure of its model.
foreach sram [get_cells -hierarchical * -filter "ref_name == fakeram_256x64"] {
  set_pdnsim_inst_power -inst [get_full_name $sram] -power 3e-3
}

set volts  $::env(REPORT_VOLTS)
set limit  $::env(REPORT_LIMIT_PCT)
set report [open $::env(REPORT_FILE) w]
puts $report "==== $::env(DESIGN_NAME) static drop, corner $::env(CORNERS), $volts V"
puts $report [format "%-4s %9s %7s %7s %-6s %-8s %10s %10s  %s" \
  net worst_mV pct limit layer terminal x_um y_um instance]

# The parent feeds the slice on its M6 supply pins, which are full-width
# straps, so the sources stand along those straps.
foreach {net rail} [list VDD $volts VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $rail
  set nodes $::env(RESULTS_DIR)/ir_$net.csv
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $nodes

  set worst ""
  set source [open $nodes]
  gets $source
  while {[gets $source line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {abs($rail - $voltage)}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $instance $terminal $layer $x $y]
    }
  }
  close $source
  if {$worst eq ""} { error "no node on $net" }

  lassign $worst drop instance terminal layer x y
  puts $report [format "%-4s %9.2f %6.3f%% %6.1f%% %-6s %-8s %10.2f %10.2f  %s" \
    $net [expr {$drop * 1e3}] [expr {100.0 * $drop / $volts}] $limit $layer $terminal $x $y $instance]
}
close $report
