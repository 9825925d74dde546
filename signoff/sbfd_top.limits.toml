kind = "block"
kit = "asap7"
cells = 56000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.4814
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "tod_clk"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = "*hdr_in*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "*hdr_out*"
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

[[timing.port]]
name = "tod_time*"
modes = ["func"]
input_ns = [0.0, 1.400]

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_headers_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_sweep_pass_cycles"
max = 2048

[[goal]]
figure = "bench_max_latency_max_cycles"
max = 10

[[goal]]
figure = "bench_min_latency_min_cycles"
min = 10

[[goal]]
figure = "die_area_um2"
max = 211500
