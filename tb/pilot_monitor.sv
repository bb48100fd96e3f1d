// Bound into every freshet_partition by tb/pilot_check, never by the sign-off bench, which
// must not look inside the design.
module pilot_monitor (
  input logic       core_clk,
  input logic       rst_n,
  input logic       re_valid,
  input logic       re_slot_start,
  input logic       re_symbol_start,
  input logic [1:0] pilot_dmrs,
  input logic [1:0] pilot_crs
);

  localparam int MAX_BEATS = 10 * 14 * 1272;
  localparam int REPORTED = 5;

  // pilot_dmrs in bits 1:0, pilot_crs in bits 3:2, slot and symbol start in bits 5 and 6; bit 4
  // marks a beat of an irregular slot, which is not compared
  logic [7:0] expected [MAX_BEATS];
  string path;
  bit active;
  int lines;
  int beats;
  int checked;
  int differ;

  initial begin
    active = $value$plusargs("pilots=%s", path);
    if (active) begin
      for (int i = 0; i < MAX_BEATS; i++)
        expected[i] = '1;
      $readmemh(path, expected);
      lines = 0;
      while (lines < MAX_BEATS && !expected[lines][7])
        lines++;
    end
  end

  always @(posedge core_clk) begin
    if (active && rst_n === 1'b1 && re_valid === 1'b1) begin
      if (beats >= lines) begin
        if (differ < REPORTED)
          $display("PILOT MISMATCH %m: beat %0d is past the %0d beats of %s", beats, lines, path);
        differ++;
      end else begin
        if (!expected[beats][4]) begin
          checked++;
          if ({re_symbol_start, re_slot_start, pilot_crs, pilot_dmrs} !== {expected[beats][6:5], expected[beats][3:0]}) begin
            if (differ < REPORTED)
              $display("PILOT MISMATCH %m: beat %0d symbol start %b slot start %b pilot_crs %b pilot_dmrs %b, expected %b %b %b %b",
                       beats, re_symbol_start, re_slot_start, pilot_crs, pilot_dmrs,
                       expected[beats][6], expected[beats][5], expected[beats][3:2], expected[beats][1:0]);
            differ++;
          end
        end
      end
      beats++;
    end
  end

  final
    if (active)
      $display("PILOTS %m beats %0d of %0d checked %0d differ %0d", beats, lines, checked, differ);

endmodule

bind freshet_partition pilot_monitor u_pilot_monitor (.*);
