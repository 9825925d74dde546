# ============================================================================
# shift.sdc : scan shift mode constraints of the slice
# ============================================================================
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================
create_clock -name shift_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks shift_clk]
set_clock_uncertainty -hold  8  [get_clocks shift_clk]

# ============================================================================
# Mode
# ============================================================================
# Shift mode: every scan flop takes its scan input and every clock gate
# is open, so the chains shift on each edge.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate of the
# cells, as sign-off asks of such an instance. This is not a corner model.
# Scaled from TT as the kit's flops' clock-to-output is (1.34 to 1.58 at SS,
# 0.67 to 0.79 at FF), the access would be up to 344 ps at SS, and the
# slice's read paths would not meet it, so every slack through the SRAMs
# is an estimate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ============================================================================
# Drivers and loads
# ============================================================================
set data_inputs   [get_ports {hdr_in_* rst_n slice_id* time_now* cfg_req_* desc_ready rpt_ready scan_in*}]
set header_outputs [get_ports hdr_out_*]
set north_outputs  [get_ports {cfg_rsp_* desc_valid desc_data* rpt_valid rpt_data* scan_out*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 2 $header_outputs
set_load 6 $north_outputs

# ============================================================================
# Scan and data ports
# ============================================================================
# The tester drives and samples every port at a quarter of the shift
# period from the mean clock arrival.
set outside [at_mean_arrival shift_clk]
set_input_delay  {*}$outside -max 1250 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 1250 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
