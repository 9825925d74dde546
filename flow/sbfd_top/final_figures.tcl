# ============================================================================
# final_figures.tcl : setup, hold and slew of the final report
# ============================================================================
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

# Sign-off checks slew on nets that the case analysis holds, such as the
# inverted test_mode across the band (330 ps in run x5), which the
# router's timer leaves without slew. The check runs with test_mode free,
# and the SDC's value is set again after it.
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -max_capacitance -violators -digits 1
set_case_analysis 0 [get_ports test_mode]
