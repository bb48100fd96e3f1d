module output_aligner
  import freshet_pkg::*;
(
  input  logic [3:0]                  group_clk,
  input  logic [3:0]                  group_rst,
  input  logic [PARTITIONS-1:0][23:0] est_data,
  input  logic [PARTITIONS-1:0]       est_valid,
  output logic [PARTITIONS-1:0]       est_hold,
  output logic [24*PARTITIONS-1:0]    eq_tdata,
  output logic                        eq_tvalid,
  output logic                        eq_tlast,
  output logic                        eq_tuser,
  input  logic                        eq_tready,
  input  logic                        scan_enable
);

  localparam int POINTER_WIDTH = $clog2(ALIGN_DEPTH);
  localparam int COUNT_WIDTH = $clog2(ALIGN_DEPTH + 1);
  localparam int SYMBOL_BEATS = 2 * TONES;
  localparam int BEAT_WIDTH = 24 * PARTITIONS + 2;

  logic                           clk;
  logic                           rst;
  logic [PARTITIONS-1:0]          arrived_valid;
  logic [PARTITIONS-1:0][23:0]    arrived_data;
  logic [PARTITIONS-1:0]          available;
  logic [PARTITIONS-1:0]          crowded;
  logic [PARTITIONS-1:0][23:0]    head;
  logic                           hold;
  logic                           advance;
  logic                           move;
  logic                           aligned_valid;
  logic [BEAT_WIDTH-1:0]          aligned_beat;
  logic [11:0]                    beat_in_symbol;
  logic [3:0]                     symbol;
  logic                           aligned_clk;
  logic                           out_valid;
  logic                           skid_valid;
  logic                           load_out;
  logic                           load_skid;
  logic [BEAT_WIDTH-3:0]          out_word;
  logic [BEAT_WIDTH-3:0]          skid_word;
  logic [1:0]                     out_marker;
  logic [1:0]                     skid_marker;
  logic                           out_clk;
  logic                           skid_clk;

  assign clk = group_clk[3];
  assign rst = group_rst[3];

  // each queue hands its head to the aligner stage, or the arriving estimate when it is
  // empty, so a tone passes with no queue cycle while the queues are empty. queue entries,
  // the aligner stage and the output registers load through clock gates, which saves a
  // hold mux on each of their 3,650 flops.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_stream
    logic [ALIGN_DEPTH-1:0][23:0] entries;
    logic [POINTER_WIDTH-1:0]     write_pointer;
    logic [ALIGN_DEPTH-1:0]       read_select;
    logic [23:0]                  stored_head;
    logic [COUNT_WIDTH-1:0]       count;
    logic                         stored;
    logic                         push;
    logic                         pop;

    spine_control #(
      .WIDTH  (1),
      .STAGES (SPINE_STAGES)
    ) u_valid (
      .clk (group_clk[p%4]),
      .rst (group_rst[p%4]),
      .in  (est_valid[p]),
      .out (arrived_valid[p])
    );

    spine_data #(
      .WIDTH  (24),
      .STAGES (SPINE_STAGES)
    ) u_data (
      .clk (group_clk[p%4]),
      .in  (est_data[p]),
      .out (arrived_data[p])
    );

    spine_control #(
      .WIDTH  (1),
      .STAGES (SPINE_STAGES)
    ) u_hold (
      .clk (group_clk[p%4]),
      .rst (group_rst[p%4]),
      .in  (hold),
      .out (est_hold[p])
    );

    assign stored = count != '0;
    assign available[p] = stored || arrived_valid[p];
    assign pop = advance && stored;
    assign push = arrived_valid[p] && !(advance && !stored);
    assign crowded[p] = count >= COUNT_WIDTH'(ALIGN_HOLD_LEVEL);

    // queue read
    // the read select is one-hot, which makes the 16-way read an AND-OR that is a fifth
    // smaller than the mux tree of a binary pointer.
    always_comb begin
      stored_head = '0;
      for (int e = 0; e < ALIGN_DEPTH; e++) begin
        stored_head = stored_head | (entries[e] & {24{read_select[e]}});
      end
    end

    assign head[p] = stored ? stored_head : arrived_data[p];

    // queue write

    for (genvar e = 0; e < ALIGN_DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic [23:0] word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_pointer == POINTER_WIDTH'(e)),
        .test_enable (scan_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= arrived_data[p];
      end

      assign entries[e] = word;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_select <= ALIGN_DEPTH'(1);
        count <= '0;
      end else begin
        write_pointer <= write_pointer + POINTER_WIDTH'(push);
        if (pop) begin
          read_select <= {read_select[ALIGN_DEPTH-2:0], read_select[ALIGN_DEPTH-1]};
        end
        if (push && !pop) begin
          count <= count + 1'b1;
        end else if (pop && !push) begin
          count <= count - 1'b1;
        end
      end
    end
  end

  // est_hold register
  // it reaches the partitions three cycles after a queue reaches the hold level, and they
  // may send for two cycles more, so seven estimates can still arrive and a queue never
  // holds more than 15.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else begin
      hold <= |crowded;
    end
  end

  // aligner stage
  assign move = aligned_valid && !skid_valid;
  assign advance = &available && (!aligned_valid || move);

  clock_gate u_aligned_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_enable),
    .gated_clk   (aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    aligned_beat <= {beat_in_symbol == 12'd0 && symbol == 4'd0, beat_in_symbol == 12'(SYMBOL_BEATS - 1), head};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_valid <= 1'b0;
      beat_in_symbol <= 12'd0;
      symbol <= 4'd0;
    end else begin
      if (advance) begin
        aligned_valid <= 1'b1;
      end else if (move) begin
        aligned_valid <= 1'b0;
      end
      if (advance && beat_in_symbol == 12'(SYMBOL_BEATS - 1)) begin
        beat_in_symbol <= 12'd0;
        symbol <= symbol == 4'(SYMBOLS - 1) ? 4'd0 : symbol + 4'd1;
      end else if (advance) begin
        beat_in_symbol <= beat_in_symbol + 12'd1;
      end
    end
  end

  // output buffer
  // the output register drives the eq_* pins straight, and the skid register takes a beat
  // that arrives while the receiver stalls. eq_tready only selects between next states
  // computed from registers, so its paths to the valid flags, the marker enables and the
  // two clock-gate enables have the same length.
  assign load_out = eq_tready ? (out_valid ? move || skid_valid : move) : move && !out_valid;
  assign load_skid = !eq_tready && move && out_valid;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out),
    .test_enable (scan_enable),
    .gated_clk   (out_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .test_enable (scan_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= skid_valid ? skid_word : aligned_beat[BEAT_WIDTH-3:0];
  end

  always_ff @(posedge skid_clk) begin
    skid_word <= aligned_beat[BEAT_WIDTH-3:0];
  end

  // the tuser and tlast bits sit on the free clock with a reset, so that no
  // marker pin is unknown before the first beat
  always_ff @(posedge clk) begin
    if (rst) begin
      out_marker <= 2'b00;
      skid_marker <= 2'b00;
    end else begin
      if (load_out) begin
        out_marker <= skid_valid ? skid_marker : aligned_beat[BEAT_WIDTH-1:BEAT_WIDTH-2];
      end
      if (load_skid) begin
        skid_marker <= aligned_beat[BEAT_WIDTH-1:BEAT_WIDTH-2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= eq_tready ? move || skid_valid : out_valid || move;
      skid_valid <= eq_tready ? 1'b0 : skid_valid || move && out_valid;
    end
  end

  assign eq_tvalid = out_valid;
  assign {eq_tuser, eq_tlast, eq_tdata} = {out_marker, out_word};

endmodule
