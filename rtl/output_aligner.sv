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
  logic [1:0][BEAT_WIDTH-1:0]     bank;
  logic [1:0]                     bank_valid;
  logic [1:0]                     valid_kept;
  logic [1:0]                     valid_sent;
  logic                           write_bank;
  logic                           read_bank;
  logic                           read_next;
  logic [PARTITIONS-1:0]          read_slice;

  assign clk = group_clk[3];
  assign rst = group_rst[3];

  // each queue hands its head to the aligner stage, or the arriving estimate when it is
  // empty, so a tone passes with no queue cycle while the queues are empty. queue entries,
  // the aligner stage and the banks load through clock gates, which saves a hold mux on
  // each of their 3,650 flops.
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
  assign move = aligned_valid && !bank_valid[write_bank];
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
  // the tuser and tlast bits sit on the free clock with a reset, so that no
  // marker pin is unknown before the first beat
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                      bank_clk;
    logic [BEAT_WIDTH-3:0]     word;
    logic [1:0]                marker;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (move && write_bank == 1'(b)),
      .test_enable (scan_enable),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      word <= aligned_beat[BEAT_WIDTH-3:0];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        marker <= 2'b00;
      end else if (move && write_bank == 1'(b)) begin
        marker <= aligned_beat[BEAT_WIDTH-1:BEAT_WIDTH-2];
      end
    end

    assign bank[b] = {marker, word};
  end

  // eq_tready selects between next states computed from registers only, so that its
  // shortest and longest paths to the valid flags and read pointers are one mux apart
  always_comb begin
    valid_kept = bank_valid;
    if (move) begin
      valid_kept[write_bank] = 1'b1;
    end
    valid_sent = valid_kept;
    if (eq_tvalid) begin
      valid_sent[read_bank] = 1'b0;
    end
  end

  assign read_next = eq_tready ? read_bank ^ eq_tvalid : read_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= 2'b00;
      write_bank <= 1'b0;
    end else begin
      bank_valid <= eq_tready ? valid_sent : valid_kept;
      if (move) begin
        write_bank <= !write_bank;
      end
    end
  end

  // the read pointer is kept once for the flags and once for each partition's slice of
  // the pin mux, in instances of their own, which synthesis does not merge
  spine_control #(
    .WIDTH  (1),
    .STAGES (1)
  ) u_read (
    .clk (clk),
    .rst (rst),
    .in  (read_next),
    .out (read_bank)
  );

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_read
    spine_control #(
      .WIDTH  (1),
      .STAGES (1)
    ) u_slice (
      .clk (clk),
      .rst (rst),
      .in  (read_next),
      .out (read_slice[p])
    );

    assign eq_tdata[24*p +: 24] = read_slice[p] ? bank[1][24*p +: 24] : bank[0][24*p +: 24];
  end

  assign eq_tvalid = bank_valid[read_bank];
  assign {eq_tuser, eq_tlast} = read_bank ? bank[1][BEAT_WIDTH-1 -: 2] : bank[0][BEAT_WIDTH-1 -: 2];

endmodule
