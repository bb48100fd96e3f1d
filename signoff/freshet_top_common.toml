# what release 1.1's top and its ECO share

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
text = ["default: begin : unused_state"]
reason = "the crossing's state register never takes codes 5 to 7"

# register crossing between hclk and core_clk (Interfaces, AHB-Lite register
# file): four-phase request and acknowledge levels, each through a
# two-flop synchronizer, with the words held while their level is up
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_registers.request", "u_core_registers.acknowledge"]
modes = ["func"]
reason = "request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.request_data", "u_ahb_registers.request_index", "u_ahb_registers.request_write"]
modes = ["func"]
reason = "held while the request level is up, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.acknowledge_data"]
to = ["u_ahb_registers.ahb_hrdata"]
modes = ["func"]
reason = "held while the acknowledge level is up, taken on the synchronized acknowledge"

# the core reset seen from hclk, which ends a waiting transfer with ERROR
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.g_branch[1].branch_rst"]
to = ["u_ahb_registers.u_core_reset_sync.stage"]
modes = ["func"]
reason = "registered core reset into the hclk domain"

# core_rst_n is asynchronous at the pin (Specification, Resets); the test
# modes hold it high by case analysis
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_control.u_core_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous core reset into its two-flop synchronizer"

# AHB-Lite inputs that the slave ignores (Interfaces, top ports)
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "every beat is decoded alone, no protection level is checked, and a transfer is any with htrans[1] high (NONSEQ and SEQ alike, IDLE and BUSY alike)"

# slots of irregular length (design review P6), past the twelve runs of
# design.json; sign-off's coverage and mutants run it, its bench check does not
[[extra_bench]]
top = "freshet_tb"
files = ["tb/freshet_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=slot_length"]

# per-slot register writes close to slot starts (design review P8)
[[extra_bench]]
top = "freshet_tb"
files = ["tb/freshet_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=slot_start_write"]
