kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.3

[power]
corner = "SS"

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["functional"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[goal]]
figure = "die_area_um2"
max = 8700
