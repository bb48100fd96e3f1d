kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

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
figure = "die_area_um2"
min = 19850
max = 20050

[[goal]]
figure = "die_aspect_ratio"
value = "die_height_um / die_width_um"
min = 1.15
max = 1.25
