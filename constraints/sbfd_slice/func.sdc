# ============================================================================
# func.sdc : functional mode constraints of the slice
# ============================================================================
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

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
set header_inputs  [get_ports hdr_in_*]
set header_outputs [get_ports hdr_out_*]
set north_inputs   [get_ports {rst_n slice_id* time_now* cfg_req_* desc_ready rpt_ready scan_in*}]
set test_controls  [get_ports {scan_en test_mode}]
set north_outputs  [get_ports {cfg_rsp_* desc_valid desc_data* rpt_valid rpt_data* scan_out*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 2 $header_outputs
set_load 6 $north_outputs

# ============================================================================
# Header interface, west and east edges
# ============================================================================
# Each header bit crosses the 300 ps budget outside the top, then the
# top's port buffer in the edge strip and about 4 um of wire, counted as
# 30 ps at SS.
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 330 $header_inputs
set_input_delay  {*}$outside -min 0   $header_inputs
set_output_delay {*}$outside -max 330 $header_outputs
set_output_delay {*}$outside -min 0   $header_outputs

# ============================================================================
# North edge links, configuration, time and scan
# ============================================================================
# Every north pin is registered at both ends. The reach to the band needs
# about 420 ps register to register: about 100 ps inside the slice
# (clock to output and wire to the pin) and 320 ps in the top (channel
# repeaters, band wire, setup). Of the 298.7 ps left after uncertainty,
# each level keeps half, so the top takes 470 ps of the cycle.
set_input_delay  {*}$outside -max 470 $north_inputs
set_input_delay  {*}$outside -min 0   $north_inputs
set_output_delay {*}$outside -max 470 $north_outputs
set_output_delay {*}$outside -min 0   $north_outputs

# ============================================================================
# Test controls
# ============================================================================
# scan_en and test_mode are static in functional operation. They stay
# free here, with a short 100 ps budget, so that the flow builds the
# scan_en tree for the core clock and repairs hold on the shift paths.
# The shift mode holds them by case analysis.
set_input_delay  {*}$outside -max 100 $test_controls
set_input_delay  {*}$outside -min 0   $test_controls
