include = ["signoff/freshet_top.limits.toml", "signoff/freshet_top_$views.toml", "flow/top/bumps.toml"]
design = "design.json"
patience = 8

[vars]
variant = "final"
views = "built"
partition = "build/partition/results/asap7/freshet_partition/base"

[files]
synth = "build/top/results/asap7/freshet_top/$variant/1_2_yosys.v"
odb = "build/top/results/asap7/freshet_top/$variant/6_final.odb"
gds = "build/top/results/asap7/freshet_top/$variant/6_final.gds"

# the kit's models OR each write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/freshet_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/freshet_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/freshet_top_capture.sdc"]

[[inserted]]
hold = { scan_mode = 0, scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains are stitched after global placement"

# the scan_enable sample flop runs on a 100 MHz pulse of test_clk, like the
# group clocks
[[timing.clock]]
name = ["se_sample"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# functional ports in the test modes are held by the tester like the scan
# ports, within 40% of the 10 ns tester cycle
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[coverage.exclude]]
module = "core_registers"
text = ["default: begin"]
reason = "the crossing's state register never takes codes 5 to 7"
