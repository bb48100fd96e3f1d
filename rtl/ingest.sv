module ingest
  import freshet_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [23:0] re_data,
  input  logic        re_valid,
  input  logic        re_slot_start,
  input  logic        re_symbol_start,
  input  logic [1:0]  pilot_dmrs,
  input  logic [1:0]  pilot_crs,
  output logic        re_hold,

  input  logic [3:0]  pending_symbol_a,
  input  logic [3:0]  pending_symbol_b,
  input  logic [13:0] pending_crs_mask,
  input  logic [1:0]  pending_crs_phase,
  input  logic [10:0] pending_crs_low,
  input  logic [10:0] pending_crs_high,
  input  logic [11:0] pending_lambda_h,
  input  logic [2:0]  pending_class,

  output logic        pair_valid,
  input  logic        pair_ready,
  output logic        pair_symbol,
  output logic [8:0]  pair_index,
  output logic [27:0] pair_u0,
  output logic [27:0] pair_u1,
  output logic [25:0] pair_r0,
  output logic [25:0] pair_r1,
  output logic [1:0]  pair_g0,
  output logic [1:0]  pair_g1,
  output logic        pair_crs0,
  output logic        pair_crs1,
  output logic [11:0] pair_lambda_h,

  output logic        slot_closed,
  output logic [3:0]  slot_symbol_a,
  output logic [3:0]  slot_symbol_b,
  output logic [2:0]  slot_class,
  input  logic        grid_release
);

  localparam int POINTER_BITS = $clog2(INGEST_DEPTH);
  localparam int FILL_BITS = $clog2(INGEST_DEPTH + 1);

  typedef struct packed {
    logic        symbol_b;
    logic        first;
    logic        odd;
    logic        crs;
    logic [1:0]  pilot_crs;
    logic [1:0]  pilot_dmrs;
    logic [23:0] sample;
  } tone_t;

  // sat13(a * (negate_a ? -1 : 1) + b * (negate_b ? -1 : 1)): each term lies in -2047..2048,
  // so the sum lies in -4094..4096 and only +4096 leaves 13 bits; it saturates to 4095
  function automatic logic [12:0] signed_sum(logic [11:0] a, logic negate_a, logic [11:0] b, logic negate_b);
    logic [13:0] a_term;
    logic [13:0] b_term;
    logic [13:0] sum;
    a_term = {{2{a[11]}}, a} ^ {14{negate_a}};
    b_term = {{2{b[11]}}, b} ^ {14{negate_b}};
    sum = a_term + b_term + 14'(negate_a) + 14'(negate_b);
    if (sum[13] != sum[12]) begin
      return sum[13] ? 13'h1000 : 13'h0fff;
    end
    return sum[12:0];
  endfunction

  function automatic logic [13:0] despread(logic [12:0] even, logic [12:0] odd, logic subtract);
    logic [13:0] odd_term;
    odd_term = {odd[12], odd} ^ {14{subtract}};
    return {even[12], even} + odd_term + 14'(subtract);
  endfunction

  logic        beat_valid;
  logic [23:0] beat_sample;
  logic [1:0]  beat_pilot_dmrs;
  logic [1:0]  beat_pilot_crs;
  logic        beat_slot_start;
  logic        in_slot;
  logic [3:0]  symbol_count;
  logic [10:0] tone_count;
  logic [1:0]  tone_mod3;

  logic [3:0]  fit_symbol_a;
  logic [3:0]  fit_symbol_b;
  logic [13:0] fit_crs_mask;
  logic [1:0]  fit_crs_phase;
  logic [10:0] fit_crs_low;
  logic [10:0] fit_crs_high;
  logic [11:0] fit_lambda_h;
  logic [2:0]  fit_class;

  logic [15:0] crs_symbols;
  logic        dmrs_symbol;
  logic        arriving_dmrs;
  tone_t       arriving;
  logic        push;

  tone_t                   buffer [INGEST_DEPTH];
  logic [INGEST_DEPTH-1:0] dmrs_flags;
  logic [INGEST_DEPTH-1:0] slot_start_flags;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [FILL_BITS-1:0]    fill;
  logic [FILL_BITS-1:0]    held;
  tone_t                   head;
  logic [POINTER_BITS-1:0] next_pointer;
  logic                    head_dmrs;
  logic                    head_slot_start;
  logic                    pop;
  logic                    downstream_empty;
  logic                    grid_busy;

  logic        tone_valid;
  logic [23:0] tone_sample;
  logic [1:0]  tone_pilot_dmrs;
  logic [1:0]  tone_pilot_crs;
  logic        tone_crs;
  logic        tone_symbol_b;
  logic        tone_first;
  logic        tone_odd;
  logic        tone_move;
  logic [25:0] tone_z;
  logic [25:0] tone_r;
  logic [1:0]  tone_g;

  logic        even_valid;
  logic [25:0] even_z;
  logic [25:0] even_r;
  logic [1:0]  even_g;
  logic        even_crs;
  logic [8:0]  even_index;
  logic        even_symbol_b;
  logic        odd_valid;
  logic [25:0] odd_z;
  logic [25:0] odd_r;
  logic [1:0]  odd_g;
  logic        odd_crs;
  logic        pair_move;
  logic        pair_last;

  // input stage with symbol and tone count
  always_ff @(posedge clk) begin
    if (re_valid) begin
      beat_sample <= re_data;
      beat_pilot_dmrs <= pilot_dmrs;
      beat_pilot_crs <= pilot_crs;
      beat_slot_start <= re_slot_start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      in_slot <= 1'b0;
      symbol_count <= 4'd0;
      tone_count <= 11'd0;
      tone_mod3 <= 2'd0;
    end
    else begin
      beat_valid <= re_valid || (beat_valid && !push);
      if (re_valid) begin
        if (re_slot_start) begin
          in_slot <= 1'b1;
          symbol_count <= 4'd0;
          tone_count <= 11'd0;
          tone_mod3 <= 2'd0;
        end
        else if (re_symbol_start) begin
          symbol_count <= symbol_count + 4'd1;
          tone_count <= 11'd0;
          tone_mod3 <= 2'd0;
        end
        else begin
          tone_count <= tone_count + 11'd1;
          tone_mod3 <= tone_mod3 == 2'd2 ? 2'd0 : tone_mod3 + 2'd1;
        end
      end
    end
  end

  // the slot's configuration is taken as its first beat enters, not as it
  // leaves, because a dmrs first beat can wait here for a whole output
  // phase while the generators upstream already run on the old values
  always_ff @(posedge clk) begin
    if (rst) begin
      fit_symbol_a <= RESET_SYMBOL_A;
      fit_symbol_b <= RESET_SYMBOL_B;
      fit_crs_mask <= RESET_CRS_MASK;
      fit_crs_phase <= 2'd0;
      fit_crs_low <= RESET_CRS_LOW;
      fit_crs_high <= RESET_CRS_HIGH;
      fit_lambda_h <= RESET_LAMBDA_H;
      fit_class <= 3'd0;
    end
    else if (re_valid && re_slot_start) begin
      fit_symbol_a <= pending_symbol_a;
      fit_symbol_b <= pending_symbol_b;
      fit_crs_mask <= pending_crs_mask;
      fit_crs_phase <= pending_crs_phase;
      fit_crs_low <= pending_crs_low;
      fit_crs_high <= pending_crs_high;
      fit_lambda_h <= pending_lambda_h;
      fit_class <= pending_class;
    end
  end

  // dmrs and crs tone tests
  assign crs_symbols = {2'b00, fit_crs_mask};
  assign dmrs_symbol = in_slot && (symbol_count == fit_symbol_a || symbol_count == fit_symbol_b);

  assign arriving_dmrs = dmrs_symbol && !tone_count[0];

  always_comb begin
    arriving.symbol_b = symbol_count != fit_symbol_a;
    arriving.first = tone_count == 11'd0;
    arriving.odd = tone_count[1];
    arriving.crs = crs_symbols[symbol_count]
                   && tone_mod3 == fit_crs_phase
                   && tone_count >= fit_crs_low
                   && tone_count <= fit_crs_high;
    arriving.pilot_crs = beat_pilot_crs;
    arriving.pilot_dmrs = beat_pilot_dmrs;
    arriving.sample = beat_sample;
  end

  // beat buffer
  assign push = beat_valid && fill != FILL_BITS'(INGEST_DEPTH);
  assign head = buffer[read_pointer];
  assign next_pointer = read_pointer + 1'b1;
  assign downstream_empty = !tone_valid && !odd_valid && !pair_valid;
  assign pop = fill != '0
               && (!head_dmrs || (!grid_busy && (!tone_valid || !odd_valid)))
               && (!head_slot_start || downstream_empty);

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_pointer] <= arriving;
      dmrs_flags[write_pointer] <= arriving_dmrs;
      slot_start_flags[write_pointer] <= beat_slot_start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end
    else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + FILL_BITS'(push) - FILL_BITS'(pop);
    end
  end

  // the flags of the head entry are kept in flops so that pop does not wait
  // for the read mux; they only count while fill is not zero
  always_ff @(posedge clk) begin
    if (pop ? fill == FILL_BITS'(1) : fill == '0) begin
      head_dmrs <= arriving_dmrs;
      head_slot_start <= beat_slot_start;
    end
    else if (pop) begin
      head_dmrs <= dmrs_flags[next_pointer];
      head_slot_start <= slot_start_flags[next_pointer];
    end
  end

  // re_hold follows the next cycle's count of the input stage and buffer
  assign held = fill + FILL_BITS'(beat_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      re_hold <= 1'b0;
    end
    else if (re_valid && !pop) begin
      re_hold <= held >= FILL_BITS'(INGEST_HOLD_LEVEL - 1);
    end
    else if (!re_valid && pop) begin
      re_hold <= held >= FILL_BITS'(INGEST_HOLD_LEVEL + 1);
    end
    else begin
      re_hold <= held >= FILL_BITS'(INGEST_HOLD_LEVEL);
    end
  end

  // slot values at the buffer output
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_symbol_a <= RESET_SYMBOL_A;
      slot_symbol_b <= RESET_SYMBOL_B;
      slot_class <= 3'd0;
      pair_lambda_h <= RESET_LAMBDA_H;
    end
    else if (pop && head_slot_start) begin
      slot_symbol_a <= fit_symbol_a;
      slot_symbol_b <= fit_symbol_b;
      slot_class <= fit_class;
      pair_lambda_h <= fit_lambda_h;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_busy <= 1'b0;
    end
    else if (slot_closed) begin
      grid_busy <= 1'b1;
    end
    else if (grid_release) begin
      grid_busy <= 1'b0;
    end
  end

  // dmrs tone register
  assign tone_move = tone_valid && !odd_valid;

  always_ff @(posedge clk) begin
    if (pop && head_dmrs) begin
      tone_sample <= head.sample;
      tone_pilot_dmrs <= head.pilot_dmrs;
      tone_pilot_crs <= head.pilot_crs;
      tone_crs <= head.crs;
      tone_symbol_b <= head.symbol_b;
      tone_first <= head.first;
      tone_odd <= head.odd;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_valid <= 1'b0;
    end
    else begin
      tone_valid <= (pop && head_dmrs) || (tone_valid && odd_valid);
    end
  end

  // pilot removal and crs extraction
  always_comb begin
    tone_z[25:13] = signed_sum(tone_sample[23:12], tone_pilot_dmrs[0], tone_sample[11:0], tone_pilot_dmrs[1]);
    tone_z[12:0] = signed_sum(tone_sample[11:0], tone_pilot_dmrs[0], tone_sample[23:12], !tone_pilot_dmrs[1]);
    tone_r = '0;
    tone_g = 2'd0;
    if (tone_crs) begin
      tone_r[25:13] = signed_sum(tone_sample[23:12], tone_pilot_crs[0], tone_sample[11:0], tone_pilot_crs[1]);
      tone_r[12:0] = signed_sum(tone_sample[11:0], tone_pilot_crs[0], tone_sample[23:12], !tone_pilot_crs[1]);
      if ((tone_pilot_dmrs[0] ^ tone_pilot_crs[0]) == (tone_pilot_dmrs[1] ^ tone_pilot_crs[1])) begin
        tone_g = {tone_pilot_dmrs[0] ^ tone_pilot_crs[0], 1'b0};
      end
      else begin
        tone_g = {tone_pilot_dmrs[0] ^ tone_pilot_crs[1], 1'b1};
      end
    end
  end

  // even and odd tone of a pair
  assign pair_move = odd_valid && (!pair_valid || pair_ready);

  always_ff @(posedge clk) begin
    if (tone_move && !tone_odd) begin
      even_z <= tone_z;
      even_r <= tone_r;
      even_g <= tone_g;
      even_crs <= tone_crs;
      even_symbol_b <= tone_symbol_b;
      even_index <= tone_first ? 9'd0 : even_index + 9'd1;
    end
    if (tone_move && tone_odd) begin
      odd_z <= tone_z;
      odd_r <= tone_r;
      odd_g <= tone_g;
      odd_crs <= tone_crs;
    end
  end

  // an odd tone without its even partner is dropped rather than held, so a
  // truncated symbol cannot stop the next slot
  always_ff @(posedge clk) begin
    if (rst) begin
      even_valid <= 1'b0;
      odd_valid <= 1'b0;
    end
    else if (pair_move) begin
      even_valid <= 1'b0;
      odd_valid <= 1'b0;
    end
    else if (tone_move) begin
      even_valid <= !tone_odd || even_valid;
      odd_valid <= tone_odd && even_valid;
    end
  end

  // despread pair
  always_ff @(posedge clk) begin
    if (pair_move) begin
      pair_u0 <= {despread(even_z[25:13], odd_z[25:13], 1'b0), despread(even_z[12:0], odd_z[12:0], 1'b0)};
      pair_u1 <= {despread(even_z[25:13], odd_z[25:13], 1'b1), despread(even_z[12:0], odd_z[12:0], 1'b1)};
      pair_r0 <= even_r;
      pair_r1 <= odd_r;
      pair_g0 <= even_g;
      pair_g1 <= odd_g;
      pair_crs0 <= even_crs;
      pair_crs1 <= odd_crs;
      pair_index <= even_index;
      pair_symbol <= even_symbol_b;
      pair_last <= even_symbol_b && even_index == 9'(PAIRS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end
    else begin
      pair_valid <= pair_move || (pair_valid && !pair_ready);
    end
  end

  assign slot_closed = pair_valid && pair_ready && pair_last;

endmodule
