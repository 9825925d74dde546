# ============================================================================
# place_repair.tcl : setup repair before detailed placement
# ============================================================================
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
