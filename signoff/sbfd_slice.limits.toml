kind = "block"
kit = "asap7"
cells = 76000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

[limits]
ir_drop_pct = 0.6

[power]
macro_mw.fakeram_256x64 = 3.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "die_area_um2"
min = 21790
max = 22250
