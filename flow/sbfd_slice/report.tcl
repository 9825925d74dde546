# ============================================================================
# report.tcl : timing, area and Vt mix of a saved stage
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SLICE_STAGE).odb $::env(SLICE_STAGE).sdc

set stage $::env(SLICE_STAGE)
if {[regexp {^[456]_} $stage]} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}

# The extracted parasitics are read once for each corner, since a single
# read leaves the fast corner's hold off by some ps.
if {[string match 6_* $stage]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ============================================================================
# Slack
# ============================================================================
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -scenes slow -group_path_count 6 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1

# ============================================================================
# Area and Vt mix
# ============================================================================
report_design_area
set counts [dict create L 0 R 0 SL 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "Vt %-5s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
