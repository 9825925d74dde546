# ============================================================================
# func.sdc : functional mode constraints of the top
# ============================================================================
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================
# axi_clk is core_clk divided by two outside the block, with rising edges
# aligned, so the two are timed together and share no exception.
create_clock -name core_clk -period 740.7  [get_ports core_clk]
create_clock -name axi_clk  -period 1481.4 [get_ports axi_clk]
create_clock -name tod_clk  -period 3200   [get_ports tod_clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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
set header_inputs  [get_ports p*_hdr_in_*]
set header_outputs [get_ports p*_hdr_out_*]
set axi_inputs     [get_ports s_axi_* -filter "direction == input"]
set axi_outputs    [get_ports s_axi_* -filter "direction == output"]
set desc_outputs   [get_ports {desc_valid desc_data*}]
set resets         [get_ports {core_rst_n axi_rst_n tod_rst_n}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 2 $header_outputs
set_load 4 [get_ports {desc_valid desc_data* s_axi_* scan_out*} -filter "direction == output"]

# ============================================================================
# core_clk: header pipes
# ============================================================================
set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 300 $header_inputs
set_input_delay  {*}$core_outside -min 0   $header_inputs
set_output_delay {*}$core_outside -max 300 $header_outputs
set_output_delay {*}$core_outside -min 0   $header_outputs

# ============================================================================
# core_clk: descriptor port
# ============================================================================
set_input_delay  {*}$core_outside -max 370 [get_ports desc_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports desc_ready]
set_output_delay {*}$core_outside -max 370 $desc_outputs
set_output_delay {*}$core_outside -min 0   $desc_outputs

# ============================================================================
# axi_clk: register port
# ============================================================================
set axi_outside [at_mean_arrival axi_clk]

set_input_delay  {*}$axi_outside -max 800 $axi_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_inputs
set_output_delay {*}$axi_outside -max 800 $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs

# ============================================================================
# tod_clk: time of day
# ============================================================================
set tod_outside [at_mean_arrival tod_clk]

set_input_delay {*}$tod_outside -max 1400 [get_ports tod_time*]
set_input_delay {*}$tod_outside -min 0    [get_ports tod_time*]

# The holding register is loaded only after the return toggle matches, so
# it is stable for at least two core cycles before the core copy takes it.
# The toggles go through two-stage synchronizers. Each direction is bound
# to one core cycle of wire and logic, and has no hold check, because the
# two clocks have no phase relation.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks tod_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tod_clk] -to [get_clocks core_clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tod_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tod_clk]

# ============================================================================
# Resets
# ============================================================================
# Each reset is asserted without a clock at its synchronizer and released
# through two stages of its own clock. The wire from the port to the
# synchronizer's clear is bound to one period of that clock, and has no
# hold check, because the port has no phase relation to the clock. The
# port's other path, the test-mode bypass, carries no edge in this mode
# and is left untimed.
set_max_delay 740.7  -ignore_clock_latency -from [get_ports core_rst_n] \
  -to [all_registers -async_pins -clock core_clk]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1481.4 -ignore_clock_latency -from [get_ports axi_rst_n] \
  -to [all_registers -async_pins -clock axi_clk]
set_false_path -hold -from [get_ports axi_rst_n]
set_max_delay 3200   -ignore_clock_latency -from [get_ports tod_rst_n] \
  -to [all_registers -async_pins -clock tod_clk]
set_false_path -hold -from [get_ports tod_rst_n]

# ============================================================================
# Test ports
# ============================================================================
# test_mode is 0 in functional use, and with it the reset bypasses and the
# clock gates' test enables are off. scan_en stays free, so that the flow
# also repairs hold on the shift paths, and the shift mode holds it at 1.
# The scan ports carry data only while the chains shift, but the tester
# drives and samples them like the functional ports of their clock, so
# each takes the budget of those ports here: the header ports' for the
# core chains, the register port's for chain 4 and the time of day's for
# chain 5.
set_case_analysis 0 [get_ports test_mode]

set test_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

set_input_delay  {*}$core_outside -max 300 $test_inputs
set_input_delay  {*}$core_outside -min 0 $test_inputs

# The tester changes scan_en while it clocks the chains at the shift rate,
# at least four core cycles before a capture edge, so scan_en takes four
# core cycles (two AXI cycles) here and keeps its hold check at the launch
# edge. The scan shift bench holds scan_en so around a capture cycle and
# asserts that it does. Into the time-of-day flops it is a crossing, bound
# to the same four core cycles.
set_multicycle_path -setup 4     -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -hold  3     -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -setup 2     -from [get_ports scan_en] -to [get_clocks axi_clk]
set_multicycle_path -hold -end 1 -from [get_ports scan_en] -to [get_clocks axi_clk]
set_max_delay 2962.8 -ignore_clock_latency -from [get_ports scan_en] \
  -to [get_clocks tod_clk]

set_output_delay {*}$core_outside -max 300 $core_chains
set_output_delay {*}$core_outside -min 0 $core_chains

set_input_delay  {*}$axi_outside -max 800 [get_ports {scan_in[4]}]
set_input_delay  {*}$axi_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$axi_outside -max 800 [get_ports {scan_out[4]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[4]}]

set_input_delay  {*}$tod_outside -max 1400 [get_ports {scan_in[5]}]
set_input_delay  {*}$tod_outside -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$tod_outside -max 1400 [get_ports {scan_out[5]}]
set_output_delay {*}$tod_outside -min 0 [get_ports {scan_out[5]}]
