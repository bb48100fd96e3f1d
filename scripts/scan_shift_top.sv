`timescale 1ns / 1ps

module scan_shift_top;
  import freshet_pkg::*;

  `include "scan_tables.svh"

  localparam realtime HALF = 1.25;
  localparam realtime ENABLE_DELAY = 4.0;
  localparam int CYCLES_PER_TESTER = 4;

  logic base_clock = 1'b0;
  logic scan_enable = 1'b1;
  logic scan_divider_enable = 1'b0;
  logic [PORT_CHAINS-1:0] scan_in = '0;
  wire [PORT_CHAINS-1:0] scan_out;
  logic [319:0] noise;

  `include "scan_shift_model.svh"

  // core_clk and hclk stay low, since scan_mode selects the group test clocks
  freshet_top dut (
    .core_clk            (1'b0),
    .hclk                (1'b0),
    .test_clk            (base_clock),
    .core_rst_n          (1'b1),
    .fft_tdata           (noise[191:0]),
    .fft_tvalid          (noise[192]),
    .fft_tlast           (noise[193]),
    .fft_tuser           (noise[194]),
    .fft_tready          (),
    .eq_tdata            (),
    .eq_tvalid           (),
    .eq_tlast            (),
    .eq_tuser            (),
    .eq_tready           (noise[195]),
    .ahb_hresetn         (noise[196]),
    .ahb_hsel            (noise[197]),
    .ahb_haddr           (noise[213:198]),
    .ahb_htrans          (noise[215:214]),
    .ahb_hwrite          (noise[216]),
    .ahb_hsize           (noise[219:217]),
    .ahb_hburst          (noise[222:220]),
    .ahb_hprot           (noise[226:223]),
    .ahb_hwdata          (noise[258:227]),
    .ahb_hready          (noise[259]),
    .ahb_hreadyout       (),
    .ahb_hrdata          (),
    .ahb_hresp           (),
    .scan_mode           (1'b1),
    .scan_enable         (scan_enable),
    .scan_divider_enable (scan_divider_enable),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  `include "scan_probes.svh"

  // test-control chain
  // it is shifted alone with scan_divider_enable high and must give back its input
  // TEST_LENGTH - 1 edges later; the last bits loaded leave se_sample and se_retimed high
  task automatic load_test_control();
    bit history [64];
    scan_divider_enable = 1'b1;
    for (int i = 0; i < 64; i++) begin
      history[i] = i >= 64 - TEST_LENGTH ? 1'b1 : 1'($urandom);
      scan_in[TEST_CHAIN] = history[i];
      #(HALF / 2);
      base_clock = 1'b1;
      #(HALF);
      base_clock = 1'b0;
      #(HALF / 2);
      if (i >= TEST_LENGTH - 1 && scan_out[TEST_CHAIN] != history[i - TEST_LENGTH + 1]) begin
        if (errors < 20) $display("MISMATCH test-control chain bit %0d", i);
        errors++;
      end
    end
    scan_in[TEST_CHAIN] = 1'b0;
    scan_divider_enable = 1'b0;
  endtask

  // no group pulse in the load
  // The load's constraints stop the clock at the four group gates, which is
  // right only while no group clock pulses with scan_divider_enable high.
  for (genvar g = 0; g < GROUPS; g++) begin : g_load_pulse
    always @(posedge group_clock[g]) begin
      if (scan_divider_enable) begin
        $display("ERROR group %0d pulsed at %t with scan_divider_enable high", g, $realtime);
        errors++;
      end
    end
  end

  initial begin
    noise = {10{$urandom}};
    load_test_control();
    flush();
    summary();
    $finish;
  end

endmodule
