include = "signoff/freshet_partition.limits.toml"
design = "designs/freshet_partition.json"
patience = 4

[vars]
variant = "clocked"

[files]
synth = "build/partition/results/asap7/freshet_partition/$variant/1_2_yosys.v"
odb = "build/partition/results/asap7/freshet_partition/$variant/6_final.odb"
gds = "build/partition/results/asap7/freshet_partition/$variant/6_final.gds"

# the kit's models OR each write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/freshet_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/freshet_partition_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/freshet_partition_capture.sdc"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# every port is registered next to its pin, so the partition and the top
# each take half a cycle of a functional port's path
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# functional ports in the test modes take half the 10 ns test period
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# slots of irregular length (design review P6), past the twelve runs of the
# design's JSON; the bench instantiates the whole top, as the design's bench does
[[extra_bench]]
top = "freshet_tb"
files = [
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/synchronizer.sv",
  "rtl/spine_data.sv",
  "rtl/spine_control.sv",
  "rtl/gold_jump.sv",
  "rtl/dmrs_gold.sv",
  "rtl/crs_gold.sv",
  "rtl/fft_ingress.sv",
  "rtl/re_fanout.sv",
  "rtl/output_aligner.sv",
  "rtl/test_control.sv",
  "rtl/reset_control.sv",
  "rtl/ahb_registers.sv",
  "rtl/core_registers.sv",
  "rtl/bist_controller.sv",
  "rtl/freshet_top.sv",
  "tb/freshet_tb.sv",
]
timescale = "1ns/1ps"
plusargs = ["+test=slot_length"]

# per-slot register writes close to slot starts (design review P8), on the
# same bench
[[extra_bench]]
top = "freshet_tb"
files = [
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/synchronizer.sv",
  "rtl/spine_data.sv",
  "rtl/spine_control.sv",
  "rtl/gold_jump.sv",
  "rtl/dmrs_gold.sv",
  "rtl/crs_gold.sv",
  "rtl/fft_ingress.sv",
  "rtl/re_fanout.sv",
  "rtl/output_aligner.sv",
  "rtl/test_control.sv",
  "rtl/reset_control.sv",
  "rtl/ahb_registers.sv",
  "rtl/core_registers.sv",
  "rtl/bist_controller.sv",
  "rtl/freshet_top.sv",
  "tb/freshet_tb.sv",
]
timescale = "1ns/1ps"
plusargs = ["+test=slot_start_write"]

# views/ holds the partition's committed views, made by make handoff-views;
# make handoff-abstract rebuilds them from the final database
[[rebuilt]]
committed = "views/freshet_partition.lef"
built = "build/handoff/partition/$variant/freshet_partition.lef"

[[rebuilt]]
committed = "views/freshet_partition_slow.lib"
built = "build/handoff/partition/$variant/freshet_partition_slow.lib"

[[rebuilt]]
committed = "views/freshet_partition_typical.lib"
built = "build/handoff/partition/$variant/freshet_partition_typical.lib"

[[rebuilt]]
committed = "views/freshet_partition_fast.lib"
built = "build/handoff/partition/$variant/freshet_partition_fast.lib"
