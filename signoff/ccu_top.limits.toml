kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.1

[power]
corner = "SS"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "clk"
modes = ["eight_bank", "four_bank"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["eight_bank", "four_bank"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "s_axis_*"
modes = ["eight_bank", "four_bank"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "egress_*"
modes = ["eight_bank", "four_bank"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ring_in_*"
modes = ["eight_bank", "four_bank"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["eight_bank", "four_bank"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_ingress_rate_pct"
min = 99.9

[[goal]]
figure = "bench_eviction_latency_cycles"
max = 12

[[goal]]
figure = "die_area_um2"
max = 100000
