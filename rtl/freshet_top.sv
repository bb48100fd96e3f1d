module freshet_top
  import freshet_pkg::*;
(
  input  logic                                        core_clk,
  input  logic                                        hclk,
  input  logic                                        test_clk,
  input  logic                                        core_rst_n,

  input  logic [24*PARTITIONS-1:0]                    fft_tdata,
  input  logic                                        fft_tvalid,
  input  logic                                        fft_tlast,
  input  logic                                        fft_tuser,
  output logic                                        fft_tready,

  output logic [24*PARTITIONS-1:0]                    eq_tdata,
  output logic                                        eq_tvalid,
  output logic                                        eq_tlast,
  output logic                                        eq_tuser,
  input  logic                                        eq_tready,

  input  logic                                        ahb_hresetn,
  input  logic                                        ahb_hsel,
  input  logic [15:0]                                 ahb_haddr,
  input  logic [1:0]                                  ahb_htrans,
  input  logic                                        ahb_hwrite,
  input  logic [2:0]                                  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                                  ahb_hburst,
  input  logic [3:0]                                  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                                 ahb_hwdata,
  input  logic                                        ahb_hready,
  output logic                                        ahb_hreadyout,
  output logic [31:0]                                 ahb_hrdata,
  output logic                                        ahb_hresp,

  input  logic                                        scan_mode,
  input  logic                                        scan_enable,
  input  logic                                        scan_divider_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8*SCAN_CHAINS+4*TOP_CHAINS:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8*SCAN_CHAINS+4*TOP_CHAINS:0]         scan_out
);

  localparam int CARRIERS = PARTITIONS / 4;
  localparam int TEST_CHAIN = 8 * SCAN_CHAINS + 4 * TOP_CHAINS;

  logic [3:0]                         group_clk;
  logic [3:0]                         group_rst;
  logic [3:0]                         group_rst_n;
  logic                               ahb_clk;
  logic                               scan_enable_retimed;
  logic                               shift_enable;
  logic                               test_chain_out;
  logic                               core_reset;

  logic                               request;
  logic                               request_write;
  logic [4:0]                         request_index;
  logic [31:0]                        request_data;
  logic                               acknowledge;
  logic [31:0]                        acknowledge_data;

  logic                               slot_start;
  logic                               config_stall;
  logic                               stream_enable;
  logic [3:0]                         symbol_a;
  logic [3:0]                         symbol_b;
  logic                               dmrs_scid;
  logic [15:0]                        dmrs_id;
  logic [8:0]                         crs_cell;
  logic [13:0]                        crs_mask;
  logic [1:0]                         crs_phase;
  logic [10:0]                        crs_low;
  logic [10:0]                        crs_high;
  logic [4:0]                         slot_number;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]                        lambda_h;
  logic [2:0]                         tap_class;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                               cfg_write;
  logic [2:0]                         cfg_address;
  logic [31:0]                        cfg_data;
  logic [PARTITIONS-1:0]              cfg_ready;
  logic [PARTITIONS-1:0]              cfg_ready_returned;

  logic                               bist_start;
  logic                               bist_running;
  logic                               bist_finished;
  logic [12:0]                        bist_cycles;
  logic [PARTITIONS-1:0][31:0]        bist_signatures;
  logic                               bist_enable;
  logic                               bist_valid;
  logic                               bist_write;
  logic [7:0]                         bist_address;
  logic                               bist_value;
  logic                               bist_checker;
  logic                               bist_compact;
  logic [PARTITIONS-1:0]              bist_done;
  logic [PARTITIONS-1:0]              bist_done_returned;
  logic [PARTITIONS-1:0][31:0]        bist_signature;
  logic [PARTITIONS-1:0][31:0]        bist_signature_returned;

  logic [3:0]                         group_cfg_write;
  logic [3:0][2:0]                    group_cfg_address;
  logic [3:0][31:0]                   group_cfg_data;
  logic [3:0]                         group_bist_enable;
  logic [3:0]                         group_bist_valid;
  logic [3:0]                         group_bist_write;
  logic [3:0][7:0]                    group_bist_address;
  logic [3:0]                         group_bist_value;
  logic [3:0]                         group_bist_checker;
  logic [3:0]                         group_bist_compact;

  logic                               beat_valid;
  logic [24*PARTITIONS-1:0]           beat_data;
  logic                               beat_slot_start;
  logic                               beat_symbol_start;
  logic [CARRIERS-1:0][1:0]           carrier_pilot_dmrs;
  logic [CARRIERS-1:0][1:0]           carrier_pilot_crs;
  logic                               re_hold_any;

  logic [PARTITIONS-1:0][23:0]        re_data;
  logic [PARTITIONS-1:0]              re_valid;
  logic [PARTITIONS-1:0]              re_slot_start;
  logic [PARTITIONS-1:0]              re_symbol_start;
  logic [PARTITIONS-1:0]              re_hold;
  logic [PARTITIONS-1:0][1:0]         pilot_dmrs;
  logic [PARTITIONS-1:0][1:0]         pilot_crs;
  logic [PARTITIONS-1:0][23:0]        est_data;
  logic [PARTITIONS-1:0]              est_valid;
  logic [PARTITIONS-1:0]              est_hold;
  logic [PARTITIONS-1:0][SCAN_CHAINS-1:0] partition_scan_out;

  // clocks and resets
  test_control u_test_control (
    .core_clk            (core_clk),
    .test_clk            (test_clk),
    .hclk                (hclk),
    .scan_mode           (scan_mode),
    .scan_enable         (scan_enable),
    .scan_divider_enable (scan_divider_enable),
    .scan_in             (scan_in[TEST_CHAIN]),
    .scan_out            (test_chain_out),
    .group_clk           (group_clk),
    .ahb_clk             (ahb_clk),
    .scan_enable_retimed (scan_enable_retimed)
  );

  // the retimed scan enable sits on test_clk, which stops in function with the flop in
  // any state, so scan enables and clock-gate test enables take it only under scan_mode.
  assign shift_enable = scan_mode && scan_enable_retimed;

  reset_control u_reset_control (
    .group_clk   (group_clk),
    .core_rst_n  (core_rst_n),
    .group_rst   (group_rst),
    .group_rst_n (group_rst_n),
    .core_reset  (core_reset)
  );

  // registers and bist
  ahb_registers u_ahb_registers (
    .hclk             (ahb_clk),
    .ahb_hresetn      (ahb_hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .core_reset       (core_reset),
    .request          (request),
    .request_write    (request_write),
    .request_index    (request_index),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data)
  );

  core_registers u_core_registers (
    .clk              (group_clk[1]),
    .rst              (group_rst[1]),
    .request          (request),
    .request_write    (request_write),
    .request_index    (request_index),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data),
    .slot_start       (slot_start),
    .config_stall     (config_stall),
    .stream_enable    (stream_enable),
    .symbol_a         (symbol_a),
    .symbol_b         (symbol_b),
    .dmrs_scid        (dmrs_scid),
    .dmrs_id          (dmrs_id),
    .crs_cell         (crs_cell),
    .crs_mask         (crs_mask),
    .crs_phase        (crs_phase),
    .crs_low          (crs_low),
    .crs_high         (crs_high),
    .slot_number      (slot_number),
    .lambda_h         (lambda_h),
    .tap_class        (tap_class),
    .cfg_write        (cfg_write),
    .cfg_address      (cfg_address),
    .cfg_data         (cfg_data),
    .cfg_ready        (cfg_ready_returned),
    .bist_start       (bist_start),
    .bist_running     (bist_running),
    .bist_finished    (bist_finished),
    .bist_cycles      (bist_cycles),
    .bist_signatures  (bist_signatures)
  );

  bist_controller u_bist_controller (
    .clk            (group_clk[1]),
    .rst            (group_rst[1]),
    .start          (bist_start),
    .running        (bist_running),
    .finished       (bist_finished),
    .cycles         (bist_cycles),
    .signatures     (bist_signatures),
    .bist_enable    (bist_enable),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_value     (bist_value),
    .bist_checker   (bist_checker),
    .bist_compact   (bist_compact),
    .bist_done      (bist_done_returned),
    .bist_signature (bist_signature_returned)
  );

  // broadcast to each spine region
  for (genvar g = 0; g < 4; g++) begin : g_region
    spine_control #(
      .WIDTH  (5),
      .STAGES (SPINE_STAGES)
    ) u_command (
      .clk (group_clk[g]),
      .rst (group_rst[g]),
      .in  ({cfg_write, bist_enable, bist_valid, bist_write, bist_compact}),
      .out ({group_cfg_write[g], group_bist_enable[g], group_bist_valid[g], group_bist_write[g], group_bist_compact[g]})
    );

    spine_data #(
      .WIDTH  (45),
      .STAGES (SPINE_STAGES)
    ) u_command_data (
      .clk (group_clk[g]),
      .in  ({cfg_address, cfg_data, bist_address, bist_value, bist_checker}),
      .out ({group_cfg_address[g], group_cfg_data[g], group_bist_address[g], group_bist_value[g], group_bist_checker[g]})
    );
  end

  // returns from each partition
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_return
    spine_control #(
      .WIDTH  (2),
      .STAGES (SPINE_STAGES)
    ) u_status (
      .clk (group_clk[p%4]),
      .rst (group_rst[p%4]),
      .in  ({cfg_ready[p], bist_done[p]}),
      .out ({cfg_ready_returned[p], bist_done_returned[p]})
    );

    spine_data #(
      .WIDTH  (32),
      .STAGES (SPINE_STAGES)
    ) u_signature (
      .clk (group_clk[p%4]),
      .in  (bist_signature[p]),
      .out (bist_signature_returned[p])
    );
  end

  // stream in
  fft_ingress u_fft_ingress (
    .clk               (group_clk[0]),
    .rst               (group_rst[0]),
    .fft_tdata         (fft_tdata),
    .fft_tvalid        (fft_tvalid),
    .fft_tlast         (fft_tlast),
    .fft_tuser         (fft_tuser),
    .fft_tready        (fft_tready),
    .stream_enable     (stream_enable),
    .bist_running      (bist_running),
    .re_hold_any       (re_hold_any || config_stall),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_slot_start   (beat_slot_start),
    .beat_symbol_start (beat_symbol_start),
    .slot_start        (slot_start),
    .scan_enable       (shift_enable)
  );

  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
    dmrs_gold u_dmrs_gold (
      .clk               (group_clk[0]),
      .rst               (group_rst[0]),
      .beat_valid        (beat_valid),
      .beat_slot_start   (beat_slot_start),
      .beat_symbol_start (beat_symbol_start),
      .symbol_a          (symbol_a),
      .symbol_b          (symbol_b),
      .dmrs_scid         (dmrs_scid),
      .dmrs_id           (dmrs_id),
      .slot_number       (slot_number),
      .pilot             (carrier_pilot_dmrs[c]),
      .scan_enable       (shift_enable)
    );

    crs_gold u_crs_gold (
      .clk               (group_clk[0]),
      .rst               (group_rst[0]),
      .beat_valid        (beat_valid),
      .beat_slot_start   (beat_slot_start),
      .beat_symbol_start (beat_symbol_start),
      .crs_cell          (crs_cell),
      .crs_mask          (crs_mask),
      .crs_phase         (crs_phase),
      .crs_low           (crs_low),
      .crs_high          (crs_high),
      .slot_number       (slot_number),
      .pilot             (carrier_pilot_crs[c]),
      .scan_enable       (shift_enable)
    );
  end

  re_fanout u_re_fanout (
    .group_clk          (group_clk),
    .group_rst          (group_rst),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_slot_start    (beat_slot_start),
    .beat_symbol_start  (beat_symbol_start),
    .carrier_pilot_dmrs (carrier_pilot_dmrs),
    .carrier_pilot_crs  (carrier_pilot_crs),
    .re_data            (re_data),
    .re_valid           (re_valid),
    .re_slot_start      (re_slot_start),
    .re_symbol_start    (re_symbol_start),
    .pilot_dmrs         (pilot_dmrs),
    .pilot_crs          (pilot_crs),
    .re_hold            (re_hold),
    .re_hold_any        (re_hold_any)
  );

  // partitions
  freshet_partition u_partition_0 (
    .core_clk        (group_clk[0]),
    .rst_n           (group_rst_n[0]),
    .re_data         (re_data[0]),
    .re_valid        (re_valid[0]),
    .re_slot_start   (re_slot_start[0]),
    .re_symbol_start (re_symbol_start[0]),
    .re_hold         (re_hold[0]),
    .pilot_dmrs      (pilot_dmrs[0]),
    .pilot_crs       (pilot_crs[0]),
    .est_data        (est_data[0]),
    .est_valid       (est_valid[0]),
    .est_hold        (est_hold[0]),
    .cfg_write       (group_cfg_write[0]),
    .cfg_address     (group_cfg_address[0]),
    .cfg_data        (group_cfg_data[0]),
    .cfg_ready       (cfg_ready[0]),
    .bist_enable     (group_bist_enable[0]),
    .bist_valid      (group_bist_valid[0]),
    .bist_write      (group_bist_write[0]),
    .bist_address    (group_bist_address[0]),
    .bist_value      (group_bist_value[0]),
    .bist_checker    (group_bist_checker[0]),
    .bist_compact    (group_bist_compact[0]),
    .bist_done       (bist_done[0]),
    .bist_signature  (bist_signature[0]),
    .scan_enable     (shift_enable),
    .scan_in         (scan_in[0*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out        (partition_scan_out[0])
  );

  freshet_partition u_partition_1 (
    .core_clk        (group_clk[1]),
    .rst_n           (group_rst_n[1]),
    .re_data         (re_data[1]),
    .re_valid        (re_valid[1]),
    .re_slot_start   (re_slot_start[1]),
    .re_symbol_start (re_symbol_start[1]),
    .re_hold         (re_hold[1]),
    .pilot_dmrs      (pilot_dmrs[1]),
    .pilot_crs       (pilot_crs[1]),
    .est_data        (est_data[1]),
    .est_valid       (est_valid[1]),
    .est_hold        (est_hold[1]),
    .cfg_write       (group_cfg_write[1]),
    .cfg_address     (group_cfg_address[1]),
    .cfg_data        (group_cfg_data[1]),
    .cfg_ready       (cfg_ready[1]),
    .bist_enable     (group_bist_enable[1]),
    .bist_valid      (group_bist_valid[1]),
    .bist_write      (group_bist_write[1]),
    .bist_address    (group_bist_address[1]),
    .bist_value      (group_bist_value[1]),
    .bist_checker    (group_bist_checker[1]),
    .bist_compact    (group_bist_compact[1]),
    .bist_done       (bist_done[1]),
    .bist_signature  (bist_signature[1]),
    .scan_enable     (shift_enable),
    .scan_in         (scan_in[1*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out        (partition_scan_out[1])
  );

  freshet_partition u_partition_2 (
    .core_clk        (group_clk[2]),
    .rst_n           (group_rst_n[2]),
    .re_data         (re_data[2]),
    .re_valid        (re_valid[2]),
    .re_slot_start   (re_slot_start[2]),
    .re_symbol_start (re_symbol_start[2]),
    .re_hold         (re_hold[2]),
    .pilot_dmrs      (pilot_dmrs[2]),
    .pilot_crs       (pilot_crs[2]),
    .est_data        (est_data[2]),
    .est_valid       (est_valid[2]),
    .est_hold        (est_hold[2]),
    .cfg_write       (group_cfg_write[2]),
    .cfg_address     (group_cfg_address[2]),
    .cfg_data        (group_cfg_data[2]),
    .cfg_ready       (cfg_ready[2]),
    .bist_enable     (group_bist_enable[2]),
    .bist_valid      (group_bist_valid[2]),
    .bist_write      (group_bist_write[2]),
    .bist_address    (group_bist_address[2]),
    .bist_value      (group_bist_value[2]),
    .bist_checker    (group_bist_checker[2]),
    .bist_compact    (group_bist_compact[2]),
    .bist_done       (bist_done[2]),
    .bist_signature  (bist_signature[2]),
    .scan_enable     (shift_enable),
    .scan_in         (scan_in[2*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out        (partition_scan_out[2])
  );

  freshet_partition u_partition_3 (
    .core_clk        (group_clk[3]),
    .rst_n           (group_rst_n[3]),
    .re_data         (re_data[3]),
    .re_valid        (re_valid[3]),
    .re_slot_start   (re_slot_start[3]),
    .re_symbol_start (re_symbol_start[3]),
    .re_hold         (re_hold[3]),
    .pilot_dmrs      (pilot_dmrs[3]),
    .pilot_crs       (pilot_crs[3]),
    .est_data        (est_data[3]),
    .est_valid       (est_valid[3]),
    .est_hold        (est_hold[3]),
    .cfg_write       (group_cfg_write[3]),
    .cfg_address     (group_cfg_address[3]),
    .cfg_data        (group_cfg_data[3]),
    .cfg_ready       (cfg_ready[3]),
    .bist_enable     (group_bist_enable[3]),
    .bist_valid      (group_bist_valid[3]),
    .bist_write      (group_bist_write[3]),
    .bist_address    (group_bist_address[3]),
    .bist_value      (group_bist_value[3]),
    .bist_checker    (group_bist_checker[3]),
    .bist_compact    (group_bist_compact[3]),
    .bist_done       (bist_done[3]),
    .bist_signature  (bist_signature[3]),
    .scan_enable     (shift_enable),
    .scan_in         (scan_in[3*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out        (partition_scan_out[3])
  );

  freshet_partition u_partition_4 (
    .core_clk        (group_clk[0]),
    .rst_n           (group_rst_n[0]),
    .re_data         (re_data[4]),
    .re_valid        (re_valid[4]),
    .re_slot_start   (re_slot_start[4]),
    .re_symbol_start (re_symbol_start[4]),
    .re_hold         (re_hold[4]),
    .pilot_dmrs      (pilot_dmrs[4]),
    .pilot_crs       (pilot_crs[4]),
    .est_data        (est_data[4]),
    .est_valid       (est_valid[4]),
    .est_hold        (est_hold[4]),
    .cfg_write       (group_cfg_write[0]),
    .cfg_address     (group_cfg_address[0]),
    .cfg_data        (group_cfg_data[0]),
    .cfg_ready       (cfg_ready[4]),
    .bist_enable     (group_bist_enable[0]),
    .bist_valid      (group_bist_valid[0]),
    .bist_write      (group_bist_write[0]),
    .bist_address    (group_bist_address[0]),
    .bist_value      (group_bist_value[0]),
    .bist_checker    (group_bist_checker[0]),
    .bist_compact    (group_bist_compact[0]),
    .bist_done       (bist_done[4]),
    .bist_signature  (bist_signature[4]),
    .scan_enable     (shift_enable),
    .scan_in         (scan_in[4*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out        (partition_scan_out[4])
  );

  freshet_partition u_partition_5 (
    .core_clk        (group_clk[1]),
    .rst_n           (group_rst_n[1]),
    .re_data         (re_data[5]),
    .re_valid        (re_valid[5]),
    .re_slot_start   (re_slot_start[5]),
    .re_symbol_start (re_symbol_start[5]),
    .re_hold         (re_hold[5]),
    .pilot_dmrs      (pilot_dmrs[5]),
    .pilot_crs       (pilot_crs[5]),
    .est_data        (est_data[5]),
    .est_valid       (est_valid[5]),
    .est_hold        (est_hold[5]),
    .cfg_write       (group_cfg_write[1]),
    .cfg_address     (group_cfg_address[1]),
    .cfg_data        (group_cfg_data[1]),
    .cfg_ready       (cfg_ready[5]),
    .bist_enable     (group_bist_enable[1]),
    .bist_valid      (group_bist_valid[1]),
    .bist_write      (group_bist_write[1]),
    .bist_address    (group_bist_address[1]),
    .bist_value      (group_bist_value[1]),
    .bist_checker    (group_bist_checker[1]),
    .bist_compact    (group_bist_compact[1]),
    .bist_done       (bist_done[5]),
    .bist_signature  (bist_signature[5]),
    .scan_enable     (shift_enable),
    .scan_in         (scan_in[5*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out        (partition_scan_out[5])
  );

  freshet_partition u_partition_6 (
    .core_clk        (group_clk[2]),
    .rst_n           (group_rst_n[2]),
    .re_data         (re_data[6]),
    .re_valid        (re_valid[6]),
    .re_slot_start   (re_slot_start[6]),
    .re_symbol_start (re_symbol_start[6]),
    .re_hold         (re_hold[6]),
    .pilot_dmrs      (pilot_dmrs[6]),
    .pilot_crs       (pilot_crs[6]),
    .est_data        (est_data[6]),
    .est_valid       (est_valid[6]),
    .est_hold        (est_hold[6]),
    .cfg_write       (group_cfg_write[2]),
    .cfg_address     (group_cfg_address[2]),
    .cfg_data        (group_cfg_data[2]),
    .cfg_ready       (cfg_ready[6]),
    .bist_enable     (group_bist_enable[2]),
    .bist_valid      (group_bist_valid[2]),
    .bist_write      (group_bist_write[2]),
    .bist_address    (group_bist_address[2]),
    .bist_value      (group_bist_value[2]),
    .bist_checker    (group_bist_checker[2]),
    .bist_compact    (group_bist_compact[2]),
    .bist_done       (bist_done[6]),
    .bist_signature  (bist_signature[6]),
    .scan_enable     (shift_enable),
    .scan_in         (scan_in[6*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out        (partition_scan_out[6])
  );

  freshet_partition u_partition_7 (
    .core_clk        (group_clk[3]),
    .rst_n           (group_rst_n[3]),
    .re_data         (re_data[7]),
    .re_valid        (re_valid[7]),
    .re_slot_start   (re_slot_start[7]),
    .re_symbol_start (re_symbol_start[7]),
    .re_hold         (re_hold[7]),
    .pilot_dmrs      (pilot_dmrs[7]),
    .pilot_crs       (pilot_crs[7]),
    .est_data        (est_data[7]),
    .est_valid       (est_valid[7]),
    .est_hold        (est_hold[7]),
    .cfg_write       (group_cfg_write[3]),
    .cfg_address     (group_cfg_address[3]),
    .cfg_data        (group_cfg_data[3]),
    .cfg_ready       (cfg_ready[7]),
    .bist_enable     (group_bist_enable[3]),
    .bist_valid      (group_bist_valid[3]),
    .bist_write      (group_bist_write[3]),
    .bist_address    (group_bist_address[3]),
    .bist_value      (group_bist_value[3]),
    .bist_checker    (group_bist_checker[3]),
    .bist_compact    (group_bist_compact[3]),
    .bist_done       (bist_done[7]),
    .bist_signature  (bist_signature[7]),
    .scan_enable     (shift_enable),
    .scan_in         (scan_in[7*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out        (partition_scan_out[7])
  );

  // stream out
  output_aligner u_output_aligner (
    .group_clk   (group_clk),
    .group_rst   (group_rst),
    .est_data    (est_data),
    .est_valid   (est_valid),
    .est_hold    (est_hold),
    .eq_tdata    (eq_tdata),
    .eq_tvalid   (eq_tvalid),
    .eq_tlast    (eq_tlast),
    .eq_tuser    (eq_tuser),
    .eq_tready   (eq_tready),
    .scan_enable (shift_enable)
  );

  // scan outputs
  // the spine regions' chains are stitched after synthesis, so their outputs are tied
  // low here.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_scan
    assign scan_out[p*SCAN_CHAINS +: SCAN_CHAINS] = {SCAN_CHAINS{scan_mode}} & partition_scan_out[p];
  end

  assign scan_out[8*SCAN_CHAINS +: 4*TOP_CHAINS] = '0;
  assign scan_out[TEST_CHAIN] = scan_mode && test_chain_out;

endmodule
