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
# placed, routed and extracted again. Then the router's own repair of
# routed designs mends setup, hold and the electrical limits on extracted
# parasitics, routes the changed nets again, and undoes a round that made
# things worse.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The filler step sets no cell apart, where every other step takes the
# flow's list: without it, hold repair here used 277 HB1xp67 and HB2xp67
# cells (run t19), which the platform's list bars.
set_dont_use $::env(DONT_USE_CELLS)

# The extraction hands its result straight to the timer, for every corner.
set ::eco_extract [list -for_timing -ext_model_file $::env(RCX_RULES)]
set ::eco_route   [list -droute_end_iter 20 -droute_time_limit $::env(TOP_ECO_ROUTE_SECONDS) -verbose 0]
extract_parasitics {*}$::eco_extract

source $::env(TOP_FLOW)/clock_balance.tcl

proc eco_settle {} {
  detailed_placement
  foreach inst $::cb_added { $inst setPlacementStatus FIRM }
  global_route -end_incremental
  detailed_route {*}$::eco_route
  extract_parasitics {*}$::eco_extract
}

cb_balance eco_settle eco
report_clock_skew

repair_routed_timing -rounds 4 -setup_margin 0 -hold_margin $::env(TOP_ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $::eco_route

# The repair leaves its own working parasitics; the figures are read on
# a full extraction.
extract_parasitics {*}$::eco_extract
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
