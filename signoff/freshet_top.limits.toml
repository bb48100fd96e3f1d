kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["shift_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["capture_clk*"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "lane_slot_cycles"
value = "bench_slot_cycles * min(bench_mac_lanes, 3) / 3"
max = 40000

[[goal]]
figure = "die_area_um2"
max = 200800
