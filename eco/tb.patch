--- a/tb/freshet_tb.sv
+++ b/tb/freshet_tb.sv
@@ -48,6 +48,7 @@
 
   localparam int SINK_ALWAYS = 0;
   localparam int SINK_MIXED = 1;
+  localparam int SINK_HELD = 2;
 
   localparam logic [63:0] SIGNATURE_START = 64'hCBF2_9CE4_8422_2325;
   localparam logic [63:0] SIGNATURE_PRIME = 64'h0000_0100_0000_01B3;
@@ -57,6 +58,30 @@
   localparam int WRITE_LEADS = 6;
   localparam int WRITE_LEAD [WRITE_LEADS] = '{18, 13, 10, 8, 5, 1};
 
+  // slot-start sweep
+  localparam int SWEEP_SLOTS = 128;
+  localparam int SWEEP_EVENTS = 1024;
+  localparam int SWEEP_TRIALS = 40;
+  localparam int SWEEP_ENTRIES = 64;
+  localparam int SWEEP_NUMBER = 6;
+  localparam int SWEEP_APPROACH = 48;
+  localparam int SWEEP_PHASE = 5;
+  localparam int GAP_HOLD = 24;
+  localparam int HELD_BEATS = 11;
+  localparam int HELD_DELAY = 31;
+  localparam int HELD_OUTPUTS = 48;
+  localparam int HELD_CYCLES = 64;
+  localparam int RESET_APPROACH = 40;
+  localparam int RESET_AFTER = 6;
+  localparam int TABLE_SPARE = 352;
+  localparam int TABLE_ADVANCE = 25;
+  localparam int CONFIG_OLD = 0;
+  localparam int CONFIG_RESET = 5;
+  localparam int STREAM_REGULAR = 0;
+  localparam int STREAM_SHORT = 1;
+  localparam int STREAM_CUT = 2;
+  localparam int SHORT_LENGTHS [4] = '{4, 1, 2, 3};
+
   // ports
   logic core_clk;
   logic hclk;
@@ -149,7 +174,7 @@
   int slot_first_cycle [MAX_SLOTS];
   int slot_last_cycle [MAX_SLOTS];
   bit monitor_folding;
-  logic [63:0] slot_folded [MAX_SLOTS];
+  logic [63:0] slot_folded [SWEEP_SLOTS];
   int slot_starts;
   realtime slot_start_time [MAX_SLOTS];
   logic [31:0] sink_random;
@@ -198,6 +223,55 @@
 
   int fault_partition;
 
+  // slot-start sweep
+  string sweep_register;
+  string sweep_condition;
+  logic [15:0] sweep_address;
+  int sweep_configuration;
+  logic [31:0] sweep_values [2];
+  logic [31:0] sweep_dmrs;
+  logic [79:0] sweep_table [SWEEP_ENTRIES];
+  int sweep_entries;
+  int held_beats;
+  int held_delay;
+  bit ports_only;
+  bit source_planned;
+  int source_pauses [int];
+  int plan_count;
+  int plan_cursor;
+  int plan_first [SWEEP_SLOTS];
+  int plan_length [SWEEP_SLOTS];
+  int stream_kind [SWEEP_SLOTS];
+  int stream_trial [SWEEP_SLOTS];
+  logic [63:0] observed [SWEEP_SLOTS];
+  int observed_count;
+  int trial_lead [SWEEP_TRIALS + 1];
+  logic [31:0] trial_value [SWEEP_TRIALS + 1];
+  int trial_planned [SWEEP_TRIALS + 1];
+  int trial_push [SWEEP_TRIALS + 1];
+  int trial_command [SWEEP_TRIALS + 1];
+  int trial_table [SWEEP_TRIALS + 1];
+  bit trial_error [SWEEP_TRIALS + 1];
+  int trial_reset [SWEEP_TRIALS + 1];
+  logic [31:0] trial_readback [SWEEP_TRIALS + 1];
+
+  // port events and RTL probes
+  int sweep_cycle;
+  int port_takes;
+  int port_take_cycle [SWEEP_SLOTS];
+  int probe_resets;
+  int probe_reset_cycle [SWEEP_SLOTS];
+  bit probe_reset_level;
+  int probe_writes;
+  int probe_write_cycle [SWEEP_EVENTS];
+  logic [4:0] probe_write_index [SWEEP_EVENTS];
+  logic [31:0] probe_write_data [SWEEP_EVENTS];
+  int probe_pops;
+  int probe_pop_cycle [SWEEP_SLOTS];
+  int probe_stalls;
+  int probe_stall_offset [SWEEP_EVENTS];
+  int probe_stall_write [SWEEP_EVENTS];
+
   function automatic logic [31:0] xorshift(input logic [31:0] state);
     logic [31:0] x;
     x = state;
@@ -256,6 +330,64 @@
       slot_folded[slot] = (slot_folded[slot] ^ value[64 * word +: 64]) * SIGNATURE_PRIME;
   endtask
 
+  function automatic string configuration_name(input int configuration);
+    case (configuration)
+      0: return "old";
+      1: return "DMRS";
+      2: return "CRS_CELL";
+      3: return "CRS_TONES";
+      4: return "FIT";
+      5: return "reset";
+      default: return "unknown";
+    endcase
+  endfunction
+
+  // beats of a planned stream
+  function automatic logic [193:0] source_beat(input int position);
+    if (!source_planned)
+      return input_beats[position % input_count][193:0];
+    while (plan_cursor > 0 && position < plan_first[plan_cursor])
+      plan_cursor--;
+    while (plan_cursor + 1 < plan_count && position >= plan_first[plan_cursor + 1])
+      plan_cursor++;
+    return input_beats[position - plan_first[plan_cursor]][193:0];
+  endfunction
+
+  always @(posedge core_clk) begin
+    sweep_cycle = sweep_cycle + 1;
+    if (fft_tvalid === 1'b1 && fft_tready === 1'b1 && fft_tuser === 1'b1 && port_takes < SWEEP_SLOTS) begin
+      port_take_cycle[port_takes] = sweep_cycle;
+      port_takes = port_takes + 1;
+    end
+    // a write can still be made in the cycles after core_rst_n falls, so a reset counts from its rise
+    if (core_rst_n === 1'b1 && !probe_reset_level && probe_resets < SWEEP_SLOTS) begin
+      probe_reset_cycle[probe_resets] = sweep_cycle;
+      probe_resets = probe_resets + 1;
+    end
+    probe_reset_level = core_rst_n !== 1'b0;
+`ifndef SWEEP_PORTS_ONLY
+    if (dut.u_core_registers.write === 1'b1 && probe_writes < SWEEP_EVENTS) begin
+      probe_write_cycle[probe_writes] = sweep_cycle;
+      probe_write_index[probe_writes] = dut.u_core_registers.request_index;
+      probe_write_data[probe_writes] = dut.u_core_registers.request_data;
+      probe_writes = probe_writes + 1;
+    end
+    if (dut.u_fft_ingress.beat_valid === 1'b1) begin
+      for (int i = probe_writes - 1; i >= 0 && sweep_cycle - probe_write_cycle[i] <= 3; i--)
+        if (sweep_cycle - probe_write_cycle[i] >= 2 && probe_write_index[i] >= 5'd4 && probe_write_index[i] <= 5'd8 &&
+            probe_stalls < SWEEP_EVENTS) begin
+          probe_stall_offset[probe_stalls] = sweep_cycle - probe_write_cycle[i];
+          probe_stall_write[probe_stalls] = probe_write_cycle[i];
+          probe_stalls = probe_stalls + 1;
+        end
+      if (dut.u_fft_ingress.beat_slot_start === 1'b1 && probe_pops < SWEEP_SLOTS) begin
+        probe_pop_cycle[probe_pops] = sweep_cycle;
+        probe_pops = probe_pops + 1;
+      end
+    end
+`endif
+  end
+
   // stream source
   always @(posedge core_clk) begin
     if (source_epoch_seen != source_epoch) begin
@@ -273,6 +405,10 @@
         input_taken = input_taken + 1;
       end
       if (!fft_tvalid || fft_tready === 1'b1) begin
+        if (source_gap == 0 && source_pauses.exists(source_first + input_taken)) begin
+          source_gap = source_pauses[source_first + input_taken];
+          source_pauses.delete(source_first + input_taken);
+        end
         if (source_gaps && source_gap == 0) begin
           source_random = xorshift(source_random);
           if (source_random[11:0] == 12'd0)
@@ -285,7 +421,7 @@
           fft_tvalid <= 1'b0;
         end else if (input_taken < source_limit) begin
           fft_tvalid <= 1'b1;
-          {fft_tuser, fft_tlast, fft_tdata} <= input_beats[(source_first + input_taken) % input_count][193:0];
+          {fft_tuser, fft_tlast, fft_tdata} <= source_beat(source_first + input_taken);
         end else begin
           fft_tvalid <= 1'b0;
         end
@@ -347,6 +483,8 @@
     // receiver
     if (sink_mode == SINK_ALWAYS) begin
       eq_tready <= 1'b1;
+    end else if (sink_mode == SINK_HELD) begin
+      eq_tready <= 1'b0;
     end else begin
       // the first output beats meet a receiver that waits for eq_tvalid
       if (sink_timer == 0 && (sink_phase != 3 || output_taken >= 2000)) begin
@@ -1463,6 +1601,521 @@
     end
   endtask
 
+  // slot-start sweep
+  function automatic logic [31:0] register_mask(input logic [15:0] address);
+    case (address)
+      ADDRESS_DMRS: return 32'hFFFF_01FF;
+      ADDRESS_CRS_CELL: return 32'h3FFF_01FF;
+      ADDRESS_CRS_TONES: return 32'h07FF_7FF3;
+      ADDRESS_SLOT: return 32'h0000_001F;
+      ADDRESS_FIT: return 32'h0007_0FFF;
+      default: return 32'hFFFF_FFFF;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] register_reset(input logic [15:0] address);
+    case (address)
+      ADDRESS_DMRS: return DMRS_RESET;
+      ADDRESS_CRS_CELL: return CRS_CELL_RESET;
+      ADDRESS_CRS_TONES: return CRS_TONES_RESET;
+      ADDRESS_FIT: return FIT_RESET;
+      default: return 32'h0;
+    endcase
+  endfunction
+
+  function automatic int modulo(input int value, input int base);
+    return ((value % base) + base) % base;
+  endfunction
+
+  task automatic wait_cycle(input int cycle);
+    while (sweep_cycle < cycle)
+      @(negedge core_clk);
+  endtask
+
+  task automatic wait_input(input int beats);
+    while (input_taken < beats)
+      @(negedge core_clk);
+  endtask
+
+  task automatic wait_output(input int beats);
+    while (output_taken < beats)
+      @(negedge core_clk);
+  endtask
+
+  // stream plan
+  task automatic add_stream_slot(input int length, input int kind, input int trial);
+    plan_first[plan_count] = plan_count == 0 ? 0 : plan_first[plan_count - 1] + plan_length[plan_count - 1];
+    plan_length[plan_count] = length;
+    stream_kind[plan_count] = kind;
+    stream_trial[plan_count] = trial;
+    plan_count++;
+  endtask
+
+  function automatic int stream_beats();
+    return plan_first[plan_count - 1] + plan_length[plan_count - 1];
+  endfunction
+
+  function automatic int lookup_signature(input logic [63:0] signature);
+    for (int i = 0; i < sweep_entries; i++)
+      if (sweep_table[i][63:0] === signature)
+        return i;
+    return -1;
+  endfunction
+
+  function automatic int find_entry(input int configuration, input int number);
+    for (int i = 0; i < sweep_entries; i++)
+      if (int'(sweep_table[i][79:72]) == configuration && int'(sweep_table[i][71:64]) == number)
+        return i;
+    return -1;
+  endfunction
+
+  // configuration of a value
+  function automatic int value_configuration(input logic [31:0] value, input bit after_reset);
+    if (after_reset)
+      return value == (register_reset(sweep_address) & register_mask(sweep_address)) ? CONFIG_RESET : -1;
+    if (sweep_address == ADDRESS_SLOT || value == sweep_values[0])
+      return CONFIG_OLD;
+    if (value == sweep_values[1])
+      return sweep_configuration;
+    return -1;
+  endfunction
+
+  function automatic string describe_entry(input int entry);
+    if (entry < 0)
+      return "neither";
+    return $sformatf("%s/%0d", configuration_name(int'(sweep_table[entry][79:72])), int'(sweep_table[entry][71:64]));
+  endfunction
+
+  // register file's write of a trial
+  function automatic int trial_write(input int trial);
+    for (int i = 0; i < probe_writes; i++)
+      if (probe_write_index[i] == sweep_address[6:2] && probe_write_cycle[i] >= trial_push[trial] &&
+          probe_write_data[i] == trial_value[trial])
+        return i;
+    return -1;
+  endfunction
+
+  // every push meets hclk at one phase, so that w follows the lead cycle by cycle
+  task automatic push_trial(input int trial, input int planned);
+    int index;
+    trial_planned[trial] = planned;
+    trial_push[trial] = planned + trial_lead[trial];
+    if (sweep_condition == "table") begin
+      trial_push[trial] = trial_push[trial] - TABLE_ADVANCE;
+      wait_cycle(trial_push[trial] - 3);
+      ahb_push(ADDRESS_TABLE_HI, 1'b1, 32'(trial), HSIZE_WORD, index);
+      trial_table[trial] = index;
+    end
+    wait_cycle(trial_push[trial]);
+    ahb_push(sweep_address, 1'b1, trial_value[trial], HSIZE_WORD, index);
+    trial_command[trial] = index;
+  endtask
+
+  // approach at full rate
+  task automatic approach_trial(input int trial, input int slot);
+    int first;
+    int now;
+    int taken;
+    int extra;
+    int base;
+    int align;
+    first = plan_first[slot];
+    if (sweep_condition == "table") begin
+      wait_input(first - 400);
+      ahb_write(ADDRESS_TABLE_ADDR, 32'(TABLE_SPARE + trial % 32));
+      ahb_write(ADDRESS_TABLE_LO, 32'(trial));
+    end
+    wait_input(first - SWEEP_APPROACH - (sweep_condition == "table" ? TABLE_ADVANCE : 0));
+    now = sweep_cycle;
+    taken = input_taken;
+    extra = 0;
+    if (sweep_condition == "gaps") begin
+      source_pauses[first - 12] = 2;
+      source_pauses[first - 6] = 1;
+      source_pauses[first] = GAP_HOLD;
+      extra = 3 + GAP_HOLD;
+    end
+    base = now + 1 + (first - taken) + extra;
+    align = modulo(-(base + trial_lead[trial] - (sweep_condition == "table" ? TABLE_ADVANCE : 0)), SWEEP_PHASE);
+    if (align > 0)
+      source_pauses[taken + 2] = align;
+    push_trial(trial, base + align);
+  endtask
+
+  // l_A ahead of a trial
+  function automatic int held_symbol(input int trial);
+    logic [31:0] dmrs;
+    dmrs = sweep_dmrs;
+    if (sweep_address == ADDRESS_DMRS)
+      dmrs = trial == 1 ? sweep_values[0] : trial_value[trial - 1];
+    return int'(dmrs[3:0]);
+  endfunction
+
+  // the first beat waits behind a short slot's DMRS beats, which wait for the output phase before them,
+  // and eq_tready low holds that phase
+  task automatic held_trial(input int trial, input int output_slot);
+    int now;
+    int base;
+    int align;
+    int rise;
+    wait_output((output_slot + 1) * SLOT_OUTPUT_BEATS - HELD_OUTPUTS);
+    now = sweep_cycle;
+    sink_mode = SINK_HELD;
+    base = now + HELD_CYCLES + held_delay;
+    align = modulo(-(base + trial_lead[trial]), SWEEP_PHASE);
+    rise = now + HELD_CYCLES + align;
+    fork
+      push_trial(trial, base + align);
+      begin
+        wait_cycle(rise - 1);
+        sink_mode = SINK_ALWAYS;
+      end
+    join
+  endtask
+
+  task automatic collect_trial(input int trial);
+    logic [31:0] data;
+    logic error;
+    logic aborted;
+    if (sweep_condition == "table") begin
+      ahb_collect(trial_table[trial], data, error, aborted);
+      if (error || aborted)
+        fail($sformatf("TABLE_HI write of trial %0d fails", trial));
+    end
+    ahb_collect(trial_command[trial], data, error, aborted);
+    trial_error[trial] = error;
+    if (aborted || (error && sweep_condition != "reset"))
+      fail($sformatf("%s write of trial %0d fails", sweep_register, trial));
+  endtask
+
+  task automatic run_sweep_stream(input int trials);
+    int slot;
+    int output_slot;
+    int regular;
+
+    power_on();
+    configure();
+    monitor_folding = 1'b1;
+    source_planned = 1'b1;
+
+    // slot 0, trial slots, one more slot
+    add_stream_slot(SLOT_INPUT_BEATS, STREAM_REGULAR, 0);
+    for (int trial = 1; trial <= trials; trial++) begin
+      if (sweep_condition == "short")
+        add_stream_slot(SHORT_LENGTHS[trial % 4], STREAM_SHORT, 0);
+      else if (sweep_condition == "tready")
+        add_stream_slot(held_symbol(trial) * TONES + held_beats, STREAM_SHORT, 0);
+      add_stream_slot(SLOT_INPUT_BEATS, STREAM_REGULAR, trial);
+    end
+    add_stream_slot(SLOT_INPUT_BEATS, STREAM_REGULAR, 0);
+    regular = trials + 2;
+    start_stream(0, stream_beats(), regular * SLOT_OUTPUT_BEATS, 1'b0, SINK_ALWAYS);
+
+    output_slot = 0;
+    slot = 0;
+    for (int trial = 1; trial <= trials; trial++) begin
+      // one number for every slot
+      if (sweep_address != ADDRESS_SLOT) begin
+        wait_input(plan_first[slot] + 2000);
+        ahb_write(ADDRESS_SLOT, 32'(modulo(SWEEP_NUMBER - (sweep_condition == "short" || sweep_condition == "tready"), 20)));
+      end
+      slot = slot + 1 + (sweep_condition == "short" || sweep_condition == "tready");
+      if (sweep_condition == "tready")
+        held_trial(trial, output_slot);
+      else
+        approach_trial(trial, slot);
+      output_slot++;
+      collect_trial(trial);
+    end
+    if (sweep_address != ADDRESS_SLOT) begin
+      wait_input(plan_first[slot] + 2000);
+      ahb_write(ADDRESS_SLOT, 32'(SWEEP_NUMBER));
+    end
+    finish_stream();
+    for (int i = 0; i < regular; i++)
+      observed[i] = slot_folded[i];
+    observed_count = regular;
+  endtask
+
+  // core reset after the first beat
+  task automatic run_sweep_reset(input int trials);
+    logic [31:0] data;
+    int now;
+    int align;
+    int planned;
+
+    power_on();
+    configure();
+    core_reset_pulse();
+    wait_core_running();
+    expect_reset_seen("after the core reset that starts the sweep");
+    ahb_write(ADDRESS_CONTROL, 32'h1);
+    monitor_folding = 1'b1;
+    observed_count = 0;
+
+    for (int trial = 1; trial <= trials + 1; trial++) begin
+      add_stream_slot(SLOT_INPUT_BEATS, STREAM_REGULAR, 0);
+      add_stream_slot(SLOT_INPUT_BEATS, STREAM_REGULAR, 0);
+      start_stream(0, 2 * SLOT_INPUT_BEATS, 2 * SLOT_OUTPUT_BEATS, 1'b0, SINK_ALWAYS);
+      wait_output(2 * SLOT_OUTPUT_BEATS);
+      for (int i = 0; i < 2; i++)
+        observed[observed_count++] = slot_folded[i];
+      if (trial > trials) begin
+        finish_stream();
+        break;
+      end
+
+      add_stream_slot(SLOT_INPUT_BEATS, STREAM_CUT, trial);
+      @(negedge core_clk);
+      now = sweep_cycle;
+      align = modulo(-(now + 2 + RESET_APPROACH + trial_lead[trial]), SWEEP_PHASE);
+      source_pauses[2 * SLOT_INPUT_BEATS] = RESET_APPROACH + align;
+      source_limit = 3 * SLOT_INPUT_BEATS;
+      planned = now + 2 + RESET_APPROACH + align;
+      push_trial(trial, planned);
+      wait_cycle(planned + RESET_AFTER);
+      trial_reset[trial] = sweep_cycle;
+      stop_source();
+      core_reset_pulse();
+      collect_trial(trial);
+      wait_core_running();
+      expect_reset_seen("after the core reset of a sweep trial");
+      ahb_read(sweep_address, data);
+      trial_readback[trial] = data;
+      ahb_write(ADDRESS_CONTROL, 32'h1);
+    end
+  endtask
+
+  task automatic judge_sweep(input int trials);
+    int output_slot;
+    int number;
+    int previous_pop;
+    int last_reset;
+    int misses;
+    int checked;
+    bit reset_between;
+    bit slot_found;
+    logic [31:0] value;
+    logic [31:0] slot_value;
+    int expected_entry;
+    int observed_entry;
+    int trial;
+    int write;
+    string taken;
+    string timing;
+    string verdict;
+
+    misses = 0;
+    checked = 0;
+    output_slot = 0;
+    number = 0;
+    previous_pop = -1000000;
+    if (!ports_only && probe_pops != plan_count)
+      fail($sformatf("%0d slot starts popped for %0d stream slots", probe_pops, plan_count));
+    for (int slot = 0; slot < plan_count; slot++) begin
+      int pop;
+      trial = stream_trial[slot];
+      expected_entry = -1;
+      if (!ports_only) begin
+        pop = probe_pop_cycle[slot];
+        last_reset = -1000000;
+        reset_between = 1'b0;
+        for (int r = 0; r < probe_resets; r++)
+          if (probe_reset_cycle[r] < pop) begin
+            last_reset = probe_reset_cycle[r];
+            reset_between = probe_reset_cycle[r] > previous_pop;
+          end
+        value = register_reset(sweep_address) & register_mask(sweep_address);
+        slot_found = 1'b0;
+        for (int i = 0; i < probe_writes; i++) begin
+          if (probe_write_cycle[i] <= last_reset || probe_write_cycle[i] > pop - 2)
+            continue;
+          if (probe_write_index[i] == sweep_address[6:2])
+            value = probe_write_data[i] & register_mask(sweep_address);
+          if (probe_write_index[i] == ADDRESS_SLOT[6:2] && (reset_between || probe_write_cycle[i] > previous_pop - 2)) begin
+            slot_value = probe_write_data[i] & 32'h1F;
+            slot_found = 1'b1;
+          end
+        end
+        if (slot_found)
+          number = int'(slot_value);
+        else if (reset_between)
+          number = 0;
+        else
+          number = (number + 1) % 20;
+        previous_pop = pop;
+        expected_entry = find_entry(value_configuration(value, sweep_condition == "reset"), number);
+      end
+      if (stream_kind[slot] != STREAM_REGULAR) begin
+        if (!ports_only && slot + 1 < plan_count && stream_trial[slot + 1] > 0)
+          $display("SWEEP %s %s slot %0d short of %0d beats take %0d x %0d number %0d", sweep_register, sweep_condition,
+                   slot, plan_length[slot], port_take_cycle[slot] - trial_planned[stream_trial[slot + 1]],
+                   pop - trial_planned[stream_trial[slot + 1]], number);
+        continue;
+      end
+
+      observed_entry = lookup_signature(observed[output_slot]);
+      taken = describe_entry(observed_entry);
+      if (trial > 0 && observed_entry >= 0) begin
+        if (sweep_address == ADDRESS_SLOT)
+          taken = {int'(sweep_table[observed_entry][71:64]) == int'(trial_value[trial]) ? "new " : "old ", taken};
+        else
+          taken = {int'(sweep_table[observed_entry][79:72]) == value_configuration(trial_value[trial], 1'b0) ? "new " : "old ", taken};
+      end else if (trial > 0) begin
+        taken = "neither -";
+      end else begin
+        taken = {"- ", taken};
+      end
+      timing = "";
+      if (trial > 0) begin
+        timing = $sformatf(" lead %0d", trial_lead[trial]);
+        if (!ports_only) begin
+          write = trial_write(trial);
+          timing = {timing, $sformatf(" take %0d w %s x %0d", port_take_cycle[slot] - trial_planned[trial],
+                                      write < 0 ? "none" : $sformatf("%0d", probe_write_cycle[write] - trial_planned[trial]),
+                                      pop - trial_planned[trial])};
+        end
+      end
+      if (ports_only)
+        verdict = observed_entry >= 0 ? "ok" : "MISS";
+      else
+        verdict = observed_entry >= 0 && observed_entry == expected_entry ? "ok" : "MISS";
+      if (verdict == "MISS")
+        misses++;
+      checked++;
+      $display("SWEEP %s %s slot %0d%s takes %s expected %s %s", sweep_register, sweep_condition, slot, timing, taken,
+               ports_only ? "-" : describe_entry(expected_entry), verdict);
+      output_slot++;
+    end
+
+    // input buffer stops
+    if (!ports_only)
+      for (int i = 0; i < probe_stalls; i++) begin
+        $display("SWEEP %s %s stall pop in cycle w+%0d after the write in cycle %0d MISS", sweep_register,
+                 sweep_condition, probe_stall_offset[i], probe_stall_write[i]);
+        misses++;
+      end
+
+    // responses and read-back
+    if (sweep_condition == "reset")
+      for (trial = 1; trial <= trials; trial++) begin
+        bit performed;
+        string response;
+        response = trial_error[trial] ? "ERROR" : "OKAY";
+        write = ports_only ? -1 : trial_write(trial);
+        performed = write >= 0;
+        verdict = trial_readback[trial] == (register_reset(sweep_address) & register_mask(sweep_address)) ? "ok" : "MISS";
+        if (!ports_only && !performed && !trial_error[trial])
+          verdict = "MISS";
+        if (verdict == "MISS")
+          misses++;
+        $display("SWEEP %s %s trial %0d lead %0d response %s w %s reset %0d readback %08h %s", sweep_register,
+                 sweep_condition, trial, trial_lead[trial], response,
+                 ports_only ? "-" : performed ? $sformatf("%0d", probe_write_cycle[write] - trial_planned[trial]) : "none",
+                 trial_reset[trial] - trial_planned[trial], trial_readback[trial], verdict);
+      end
+
+    $display("SWEEP %s %s checked %0d misses %0d", sweep_register, sweep_condition, checked, misses);
+    if (misses > 0)
+      fail($sformatf("%0d of %0d slots or writes of the %s sweep under %s are not as the specification states",
+                     misses, checked, sweep_register, sweep_condition));
+  endtask
+
+  task automatic run_slot_start_sweep();
+    string path;
+    int lead_first;
+    int lead_last;
+    int trials;
+    int later [$];
+
+    // input of slot_start_write
+    load_case("slot_start_write", 1'b1);
+    path = {case_root, "/slot_start_sweep"};
+    require_file({path, "/lengths.hex"});
+    require_file({path, "/registers.hex"});
+    for (int i = 0; i < 4; i++)
+      case_lengths[i] = '1;
+    $readmemh({path, "/lengths.hex"}, case_lengths);
+    write_count = int'(case_lengths[2][31:0]);
+    leading_count = int'(case_lengths[3][31:0]);
+    if (case_lengths[3][35] || write_count < 1 || write_count > MAX_WRITES || leading_count > write_count)
+      fail($sformatf("%s/lengths.hex gives %0d writes, %0d of them leading", path, write_count, leading_count));
+    register_writes[write_count - 1] = '1;
+    $readmemh({path, "/registers.hex"}, register_writes, 0, write_count - 1);
+    if (register_writes[write_count - 1][63])
+      fail($sformatf("%s/registers.hex is shorter than lengths.hex gives", path));
+    if (!$value$plusargs("register=%s", sweep_register))
+      fail("slot_start_sweep needs +register=<DMRS, CRS_CELL, CRS_TONES, SLOT or FIT>");
+    if (!$value$plusargs("condition=%s", sweep_condition))
+      fail("slot_start_sweep needs +condition=<running, gaps, tready, table, short or reset>");
+    if (!$value$plusargs("lead_first=%d", lead_first))
+      lead_first = -26;
+    if (!$value$plusargs("lead_last=%d", lead_last))
+      lead_last = 4;
+    if (!$value$plusargs("held_beats=%d", held_beats))
+      held_beats = HELD_BEATS;
+    if (!$value$plusargs("held_delay=%d", held_delay))
+      held_delay = HELD_DELAY;
+    trials = lead_last - lead_first + 1;
+    if (trials < 1 || trials > SWEEP_TRIALS || lead_first < -SWEEP_APPROACH + 4)
+      fail($sformatf("leads %0d to %0d", lead_first, lead_last));
+    if (!(sweep_condition inside {"running", "gaps", "tready", "table", "short", "reset"}))
+      fail($sformatf("unknown condition '%s'", sweep_condition));
+
+    case (sweep_register)
+      "DMRS": sweep_address = ADDRESS_DMRS;
+      "CRS_CELL": sweep_address = ADDRESS_CRS_CELL;
+      "CRS_TONES": sweep_address = ADDRESS_CRS_TONES;
+      "SLOT": sweep_address = ADDRESS_SLOT;
+      "FIT": sweep_address = ADDRESS_FIT;
+      default: fail($sformatf("unknown register '%s'", sweep_register));
+    endcase
+    sweep_configuration = sweep_register == "DMRS" ? 1 : sweep_register == "CRS_CELL" ? 2 :
+                          sweep_register == "CRS_TONES" ? 3 : sweep_register == "FIT" ? 4 : CONFIG_OLD;
+
+    // old and new values
+    sweep_values[0] = register_reset(sweep_address);
+    for (int i = 0; i < leading_count; i++)
+      if (register_writes[i][47:32] == sweep_address)
+        sweep_values[0] = register_writes[i][31:0];
+    for (int i = leading_count; i < write_count; i++)
+      if (register_writes[i][47:32] == sweep_address)
+        later.push_back(i);
+    if (later.size() != (sweep_address == ADDRESS_SLOT ? 2 : 1))
+      fail($sformatf("slot_start_sweep holds %0d later writes of %s", later.size(), sweep_register));
+    if (sweep_address == ADDRESS_SLOT)
+      sweep_values[0] = register_writes[later[0]][31:0];
+    sweep_values[1] = register_writes[later[later.size() - 1]][31:0];
+    sweep_dmrs = DMRS_RESET;
+    for (int i = 0; i < leading_count; i++)
+      if (register_writes[i][47:32] == ADDRESS_DMRS)
+        sweep_dmrs = register_writes[i][31:0];
+    sweep_values[0] &= register_mask(sweep_address);
+    sweep_values[1] &= register_mask(sweep_address);
+
+    path = {case_root, "/slot_start_sweep/signature_table.hex"};
+    require_file(path);
+    for (int i = 0; i < SWEEP_ENTRIES; i++)
+      sweep_table[i] = '1;
+    $readmemh(path, sweep_table);
+    sweep_entries = 0;
+    while (sweep_entries < SWEEP_ENTRIES && sweep_table[sweep_entries][79:72] != 8'hFF)
+      sweep_entries++;
+    if (find_entry(CONFIG_OLD, SWEEP_NUMBER) < 0)
+      fail($sformatf("%s lists no signature of the case's configuration", path));
+
+    for (int trial = 1; trial <= trials; trial++) begin
+      trial_lead[trial] = lead_first + trial - 1;
+      trial_value[trial] = sweep_condition == "reset" ? sweep_values[1] : sweep_values[trial % 2];
+    end
+
+    if (sweep_condition == "reset")
+      run_sweep_reset(trials);
+    else
+      run_sweep_stream(trials);
+    judge_sweep(trials);
+  endtask
+
   initial begin
     string test;
     real period_ns;
@@ -1547,6 +2200,21 @@
     data_busy = 1'b0;
     data_index = 0;
     error_second = 1'b0;
+    plan_count = 0;
+    plan_cursor = 0;
+    source_planned = 1'b0;
+    sweep_cycle = 0;
+    port_takes = 0;
+    probe_resets = 0;
+    probe_reset_level = 1'b0;
+    probe_writes = 0;
+    probe_pops = 0;
+    probe_stalls = 0;
+`ifdef SWEEP_PORTS_ONLY
+    ports_only = 1'b1;
+`else
+    ports_only = 1'b0;
+`endif
 
     if (test == "reset_min") begin
       // start from whatever state the simulator gave the design
@@ -1600,6 +2268,8 @@
       run_slot_length();
     else if (test == "slot_start_write")
       run_slot_start_write();
+    else if (test == "slot_start_sweep")
+      run_slot_start_sweep();
     else if (test == "bist")
       run_bist();
     else if (test == "bist_fault" && fault_partition >= 0 && fault_partition < 8)
