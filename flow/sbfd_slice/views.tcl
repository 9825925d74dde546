# ============================================================================
# views.tcl : abstract and timing view of a routed level
# ============================================================================
# Run once for each corner, with that corner alone loaded, since a session
# with several gives every view the slow clock to output.
source $::env(SCRIPTS_DIR)/load.tcl

# The timing model would count the input driver into every arc, so make
# gives the session a copy of the constraints without set_driving_cell.
load_design 6_final.odb 6_final_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
