# ============================================================================
# shift.sdc : scan shift mode constraints of the top
# ============================================================================
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================
# The tester drives the 200 MHz shift clock on every clock port. No chain
# crosses a domain, so each port keeps its own clock.
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name axi_clk  -period 5000 [get_ports axi_clk]
create_clock -name tod_clk  -period 5000 [get_ports tod_clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Every scan flop takes its scan input, every clock gate is open and the
# reset synchronizers are bypassed while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds every reset released while the chains shift, so the
# bypassed resets carry no edge in this mode.
set_case_analysis 1 [get_ports {core_rst_n axi_rst_n tod_rst_n}]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 2 [get_ports p*_hdr_out_*]
set_load 4 [get_ports {desc_valid desc_data* s_axi_* scan_out*} -filter "direction == output"]

# ============================================================================
# core_clk: chains 0 to 3 and the core ports
# ============================================================================
# The tester drives and samples every port a fifth of the shift period
# from the mean clock arrival.
set core_inputs  [get_ports {p*_hdr_in_* desc_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {p*_hdr_out_* desc_valid desc_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 1000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 1000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ============================================================================
# axi_clk: chain 4 and the register port
# ============================================================================
set axi_inputs  [get_ports {s_axi_* scan_in[4]} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* scan_out[4]} -filter "direction == output"]
set axi_outside [at_mean_arrival axi_clk]

set_input_delay  {*}$axi_outside -max 1000 $axi_inputs
set_input_delay  {*}$axi_outside -min 0    $axi_inputs
set_output_delay {*}$axi_outside -max 1000 $axi_outputs
set_output_delay {*}$axi_outside -min 0    $axi_outputs

# ============================================================================
# tod_clk: chain 5 and the time of day
# ============================================================================
set tod_inputs [get_ports {tod_time* scan_in[5]}]
set tod_outside [at_mean_arrival tod_clk]

set_input_delay  {*}$tod_outside -max 1000 $tod_inputs
set_input_delay  {*}$tod_outside -min 0    $tod_inputs
set_output_delay {*}$tod_outside -max 1000 [get_ports {scan_out[5]}]
set_output_delay {*}$tod_outside -min 0    [get_ports {scan_out[5]}]

# The functional crossings between the time-of-day and core domains carry
# no data while the chains shift, and the two trees are not balanced
# against each other. They keep the functional mode's one-cycle bound and
# no hold check.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks tod_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tod_clk] -to [get_clocks core_clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tod_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tod_clk]
