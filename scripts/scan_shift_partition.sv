`timescale 1ns / 1ps

module scan_shift_partition;
  import freshet_pkg::*;

  `include "scan_tables.svh"

  localparam realtime HALF = 5.0;
  localparam realtime ENABLE_DELAY = 4.0;
  localparam int CYCLES_PER_TESTER = 1;

  logic base_clock = 1'b0;
  logic scan_enable = 1'b1;
  logic [PORT_CHAINS-1:0] scan_in = '0;
  wire [PORT_CHAINS-1:0] scan_out;
  logic [127:0] noise;

  `include "scan_shift_model.svh"

  // functional inputs hold random values for the whole test
  freshet_partition dut (
    .core_clk        (base_clock),
    .rst_n           (noise[0]),
    .re_data         (noise[24:1]),
    .re_valid        (noise[25]),
    .re_slot_start   (noise[26]),
    .re_symbol_start (noise[27]),
    .re_hold         (),
    .pilot_dmrs      (noise[29:28]),
    .pilot_crs       (noise[31:30]),
    .est_data        (),
    .est_valid       (),
    .est_hold        (noise[32]),
    .cfg_write       (noise[33]),
    .cfg_address     (noise[36:34]),
    .cfg_data        (noise[68:37]),
    .cfg_ready       (),
    .bist_enable     (noise[69]),
    .bist_valid      (noise[70]),
    .bist_write      (noise[71]),
    .bist_address    (noise[79:72]),
    .bist_value      (noise[80]),
    .bist_checker    (noise[81]),
    .bist_compact    (noise[82]),
    .bist_done       (),
    .bist_signature  (),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  assign group_clock[0] = base_clock;
  assign sample_clock = base_clock;

  `include "scan_probes.svh"

  initial begin
    noise = {$urandom, $urandom, $urandom, $urandom};
    flush();
    summary();
    $finish;
  end

endmodule
