module fft_ingress
  import freshet_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic [24*PARTITIONS-1:0] fft_tdata,
  input  logic                     fft_tvalid,
  input  logic                     fft_tlast,
  input  logic                     fft_tuser,
  output logic                     fft_tready,
  input  logic                     stream_enable,
  input  logic                     bist_running,
  input  logic                     re_hold_any,
  output logic                     beat_valid,
  output logic [24*PARTITIONS-1:0] beat_data,
  output logic                     beat_slot_start,
  output logic                     beat_symbol_start,
  output logic                     slot_start,
  input  logic                     scan_enable
);

  localparam int BEAT_WIDTH = 24 * PARTITIONS + 2;

  logic                  input_valid;
  logic [BEAT_WIDTH-1:0] input_beat;
  logic                  head_valid;
  logic [BEAT_WIDTH-1:0] head;
  logic                  head_load;
  logic                  head_clk;
  logic                  spare_valid;
  logic [BEAT_WIDTH-1:0] spare;
  logic                  spare_load;
  logic                  spare_clk;
  logic                  hold;
  logic                  after_last;
  logic                  slot_pop;
  logic                  slot_guard;
  logic [1:0]            slot_gap;

  // input registers
  always_ff @(posedge clk) begin
    input_beat <= {fft_tuser, fft_tlast, fft_tdata};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fft_tvalid && fft_tready;
    end
  end

  // skid buffer
  // the beat leaves from the head register, so the fan-out and the generators see flops
  // rather than a read mux. the spare entry holds a beat that arrives while the head waits.
  assign beat_valid = head_valid && !hold;
  assign head_load = (!head_valid || beat_valid) && (spare_valid || input_valid);
  assign spare_load = input_valid && (spare_valid || (head_valid && !beat_valid));

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_enable),
    .gated_clk   (head_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= spare_valid ? spare : input_beat;
  end

  always_ff @(posedge spare_clk) begin
    spare <= input_beat;
  end

  // the beat's flags are valid only with beat_valid. they come straight from the head so
  // that the generators can select a symbol's sequence start before the pop is known.
  assign beat_data = head[24*PARTITIONS-1:0];
  assign beat_slot_start = head[BEAT_WIDTH-1];
  assign beat_symbol_start = head[BEAT_WIDTH-1] || after_last;

  // slot-start guard
  // the generators take the slot number three cycles before a slot's first beat pops and
  // its count lands two cycles after the pop, so a slot start holds the buffer for four
  // cycles and a slot of four beats or fewer still gets the next number.
  assign slot_pop = beat_valid && beat_slot_start;
  assign slot_guard = slot_pop || slot_start || slot_gap != 2'b00;

  // fft_tready looks one cycle ahead, since re_hold_any and the guard give the value that
  // hold takes next. a beat accepted in cycle x therefore meets a pop in x whenever the
  // skid is not empty, before it lands in x + 1, so two entries never overflow and no room
  // term is needed.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      hold <= 1'b0;
      after_last <= 1'b0;
      fft_tready <= 1'b0;
      slot_start <= 1'b0;
      slot_gap <= 2'b00;
    end else begin
      if (!head_valid || beat_valid) begin
        head_valid <= spare_valid || input_valid;
      end
      if (spare_valid && (!head_valid || beat_valid)) begin
        spare_valid <= input_valid;
      end else if (!spare_valid) begin
        spare_valid <= spare_load;
      end
      hold <= re_hold_any || slot_guard;
      if (beat_valid) begin
        after_last <= head[BEAT_WIDTH-2];
      end
      fft_tready <= stream_enable && !bist_running && !re_hold_any && !slot_guard;
      slot_start <= slot_pop;
      slot_gap <= {slot_gap[0], slot_start};
    end
  end

endmodule
