--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -10,6 +10,7 @@
   output logic                        acknowledge,
   output logic [31:0]                 acknowledge_data,
   input  logic                        slot_start,
+  output logic                        config_stall,
   output logic                        stream_enable,
   output logic [3:0]                  symbol_a,
   output logic [3:0]                  symbol_b,
@@ -74,6 +75,9 @@
   logic [31:0]           table_low;
   logic [31:0]           table_high;
   logic [31:0]           read_value;
+  logic                  slot_write;
+  logic [1:0]            stall_age;
+  logic [1:0]            slot_write_age;
 
   synchronizer #(
     .STAGES (2)
@@ -209,13 +213,37 @@
     end
   end
 
+  // slot-start stall
+  // a per-slot write in cycle w reaches the generators' start registers for a slot start
+  // popped at w + 4 and the partitions' pending copies for one popped at w + 2. the stall
+  // holds the ingress in w + 2 and w + 3, so every slot start takes the write in both or in
+  // neither: w <= x - 2 gives the slot popped in x the new value, w >= x - 1 the next slot.
+  assign slot_write = write && request_index == SLOT;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stall_age <= 2'd0;
+      slot_write_age <= 2'd0;
+    end else begin
+      stall_age <= {stall_age[0], write && (request_index == DMRS || request_index == CRS_CELL ||
+                                            request_index == CRS_TONES || request_index == SLOT ||
+                                            request_index == FIT)};
+      slot_write_age <= {slot_write_age[0], slot_write};
+    end
+  end
+
+  assign config_stall = |stall_age;
+
   // slot number
+  // slot_start follows the pop in x by a cycle. a SLOT write in x - 1 or x came after the
+  // generators sampled the number for that slot, so the written number is kept for the
+  // next slot rather than counted past.
   always_ff @(posedge clk) begin
     if (rst) begin
       slot_number <= 5'd0;
-    end else if (write && request_index == SLOT) begin
+    end else if (slot_write) begin
       slot_number <= request_data[4:0];
-    end else if (slot_start) begin
+    end else if (slot_start && slot_write_age == 2'd0) begin
       slot_number <= slot_number == 5'd19 ? 5'd0 : slot_number + 5'd1;
     end
   end
--- a/rtl/fft_ingress.sv
+++ b/rtl/fft_ingress.sv
@@ -33,6 +33,9 @@
   logic                  spare_clk;
   logic                  hold;
   logic                  after_last;
+  logic                  slot_pop;
+  logic                  slot_guard;
+  logic [1:0]            slot_gap;
 
   // input registers
   always_ff @(posedge clk) begin
@@ -82,9 +85,17 @@
   assign beat_slot_start = head[BEAT_WIDTH-1];
   assign beat_symbol_start = head[BEAT_WIDTH-1] || after_last;
 
-  // fft_tready looks one cycle ahead, since re_hold_any is the value that hold takes next.
-  // a beat accepted in cycle x therefore meets a pop in x whenever the skid is not empty,
-  // before it lands in x + 1, so two entries never overflow and no room term is needed.
+  // slot-start guard
+  // the generators take the slot number three cycles before a slot's first beat pops and
+  // its count lands two cycles after the pop, so a slot start holds the buffer for four
+  // cycles and a slot of four beats or fewer still gets the next number.
+  assign slot_pop = beat_valid && beat_slot_start;
+  assign slot_guard = slot_pop || slot_start || slot_gap != 2'b00;
+
+  // fft_tready looks one cycle ahead, since re_hold_any and the guard give the value that
+  // hold takes next. a beat accepted in cycle x therefore meets a pop in x whenever the
+  // skid is not empty, before it lands in x + 1, so two entries never overflow and no room
+  // term is needed.
   always_ff @(posedge clk) begin
     if (rst) begin
       head_valid <= 1'b0;
@@ -93,6 +104,7 @@
       after_last <= 1'b0;
       fft_tready <= 1'b0;
       slot_start <= 1'b0;
+      slot_gap <= 2'b00;
     end else begin
       if (!head_valid || beat_valid) begin
         head_valid <= spare_valid || input_valid;
@@ -102,12 +114,13 @@
       end else if (!spare_valid) begin
         spare_valid <= spare_load;
       end
-      hold <= re_hold_any;
+      hold <= re_hold_any || slot_guard;
       if (beat_valid) begin
         after_last <= head[BEAT_WIDTH-2];
       end
-      fft_tready <= stream_enable && !bist_running && !re_hold_any;
-      slot_start <= beat_valid && beat_slot_start;
+      fft_tready <= stream_enable && !bist_running && !re_hold_any && !slot_guard;
+      slot_start <= slot_pop;
+      slot_gap <= {slot_gap[0], slot_start};
     end
   end
 
--- a/rtl/freshet_top.sv
+++ b/rtl/freshet_top.sv
@@ -63,6 +63,7 @@
   logic [31:0]                        acknowledge_data;
 
   logic                               slot_start;
+  logic                               config_stall;
   logic                               stream_enable;
   logic [3:0]                         symbol_a;
   logic [3:0]                         symbol_b;
@@ -192,6 +193,7 @@
     .acknowledge      (acknowledge),
     .acknowledge_data (acknowledge_data),
     .slot_start       (slot_start),
+    .config_stall     (config_stall),
     .stream_enable    (stream_enable),
     .symbol_a         (symbol_a),
     .symbol_b         (symbol_b),
@@ -290,7 +292,7 @@
     .fft_tready        (fft_tready),
     .stream_enable     (stream_enable),
     .bist_running      (bist_running),
-    .re_hold_any       (re_hold_any),
+    .re_hold_any       (re_hold_any || config_stall),
     .beat_valid        (beat_valid),
     .beat_data         (beat_data),
     .beat_slot_start   (beat_slot_start),
