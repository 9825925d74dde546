# ============================================================================
# grt_repair.tcl : clock balance and repair on the global routes
# ============================================================================
# The clock tree step balances the band's registers against the slices'
# clock pins, and the register clock against the core clock, on estimated
# wires. On the global routes these moved apart (runs t11 and t12), so
# the balance is taken again here before any repair. A setup repair
# follows, which the flow's own step would make (SKIP_INCREMENTAL_REPAIR).
# Hold is left to the repair of the routed design: on the global routes
# the fast corner asked for 5,953 hold buffers (run t13), where the
# routed design, extracted, needed 159 (run t12).
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

source $::env(TOP_FLOW)/clock_balance.tcl

proc grt_settle {} {
  detailed_placement
  foreach inst $::cb_added { $inst setPlacementStatus FIRM }
  global_route -end_incremental
  estimate_parasitics -global_routing
}

cb_balance grt_settle grt
report_clock_skew

# ============================================================================
# Setup repair
# ============================================================================
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
