module freshet_tb;

  import freshet_pkg::*;

  localparam int SCAN_WIDTH = 8 * SCAN_CHAINS + 4 * TOP_CHAINS + 1;
  localparam int TEST_CHAIN = SCAN_WIDTH - 1;
  localparam int SLOT_INPUT_BEATS = SYMBOLS * TONES;
  localparam int SLOT_OUTPUT_BEATS = 2 * SYMBOLS * TONES;
  localparam int MAX_SLOTS = 10;
  localparam int MAX_INPUT_BEATS = MAX_SLOTS * SLOT_INPUT_BEATS;
  localparam int MAX_OUTPUT_BEATS = MAX_SLOTS * SLOT_OUTPUT_BEATS;
  localparam int MAX_WRITES = 8192;
  localparam int TABLE_WORDS = 512;
  localparam int COMMAND_SLOTS = 256;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AHB_RESET_CYCLES = 4;
  localparam int STALL_LIMIT = 50000;
  localparam int RUN_LIMIT = 1500000;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_BYTE = 3'd0;
  localparam logic [2:0] HSIZE_HALFWORD = 3'd1;
  localparam logic [2:0] HSIZE_WORD = 3'd2;
  localparam logic [2:0] HSIZE_DOUBLEWORD = 3'd3;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_HSTATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0008;
  localparam logic [15:0] ADDRESS_DMRS = 16'h0010;
  localparam logic [15:0] ADDRESS_CRS_CELL = 16'h0014;
  localparam logic [15:0] ADDRESS_CRS_TONES = 16'h0018;
  localparam logic [15:0] ADDRESS_SLOT = 16'h001C;
  localparam logic [15:0] ADDRESS_FIT = 16'h0020;
  localparam logic [15:0] ADDRESS_TABLE_ADDR = 16'h0024;
  localparam logic [15:0] ADDRESS_TABLE_LO = 16'h0028;
  localparam logic [15:0] ADDRESS_TABLE_HI = 16'h002C;
  localparam logic [15:0] ADDRESS_BIST_CONTROL = 16'h0030;
  localparam logic [15:0] ADDRESS_BIST_STATUS = 16'h0034;
  localparam logic [15:0] ADDRESS_BIST_CYCLES = 16'h0038;
  localparam logic [15:0] ADDRESS_SIGNATURE = 16'h0040;

  localparam logic [31:0] ID_VALUE = 32'h4652_4345;
  localparam logic [31:0] DMRS_RESET = {16'd0, 7'd0, 1'b0, RESET_SYMBOL_B, RESET_SYMBOL_A};
  localparam logic [31:0] CRS_CELL_RESET = {2'd0, RESET_CRS_MASK, 7'd0, 9'd0};
  localparam logic [31:0] CRS_TONES_RESET = {5'd0, RESET_CRS_HIGH, 1'b0, RESET_CRS_LOW, 2'd0, 2'd0};
  localparam logic [31:0] FIT_RESET = {13'd0, 3'd0, 4'd0, RESET_LAMBDA_H};

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_MIXED = 1;

  localparam logic [63:0] SIGNATURE_START = 64'hCBF2_9CE4_8422_2325;
  localparam logic [63:0] SIGNATURE_PRIME = 64'h0000_0100_0000_01B3;

  // DMRS write of each slot_start_write trial, pushed this many core_clk cycles ahead of
  // the cycle in which the trial slot's first beat is taken
  localparam int WRITE_LEADS = 6;
  localparam int WRITE_LEAD [WRITE_LEADS] = '{18, 13, 10, 8, 5, 1};

  // ports
  logic core_clk;
  logic hclk;
  logic test_clk;
  logic core_rst_n;

  logic [191:0] fft_tdata;
  logic fft_tvalid;
  logic fft_tlast;
  logic fft_tuser;
  logic fft_tready;

  logic [191:0] eq_tdata;
  logic eq_tvalid;
  logic eq_tlast;
  logic eq_tuser;
  logic eq_tready;

  logic ahb_hresetn;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  logic scan_mode;
  logic scan_enable;
  logic scan_divider_enable;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;

  // single-slave bus
  assign ahb_hready = ahb_hreadyout;

  freshet_top dut (.*);

  // case data
  string case_root;
  logic [35:0] case_lengths [4];
  logic [195:0] input_beats [MAX_INPUT_BEATS];
  logic [195:0] expected_beats [MAX_OUTPUT_BEATS];
  logic [63:0] register_writes [MAX_WRITES];
  logic [35:0] expected_signatures [8];
  logic [128:0] slot_alternatives [MAX_SLOTS];
  int input_count;
  int output_count;
  int write_count;
  int leading_count;

  logic [63:0] shadow_table [TABLE_WORDS];
  logic shadow_written [TABLE_WORDS];
  logic [2:0] shadow_class;

  // clocks
  real core_half;
  real hclk_half;
  bit clocks_on;
  bit clocks_paused;

  // stream control, written by the test
  int source_epoch;
  int source_first;
  int source_limit;
  bit source_gaps;
  int monitor_epoch;
  int monitor_limit;
  bit monitor_armed;
  bit monitor_arm_in_reset;
  int monitor_reset_cycles;
  int sink_mode;

  // stream state
  int source_epoch_seen;
  int input_taken;
  int source_gap;
  logic [31:0] source_random;
  int monitor_epoch_seen;
  int output_taken;
  int monitor_cycle;
  int monitor_quiet;
  bit stall_valid;
  logic [193:0] stall_beat;
  int slot_first_cycle [MAX_SLOTS];
  int slot_last_cycle [MAX_SLOTS];
  bit monitor_folding;
  logic [63:0] slot_folded [MAX_SLOTS];
  int slot_starts;
  realtime slot_start_time [MAX_SLOTS];
  logic [31:0] sink_random;
  int sink_phase;
  int sink_timer;
  int sink_count;
  int sink_open;

  // core_clk checks
  int core_cycle;
  bit reset_level;
  int reset_fall_cycle;
  int reset_rise_cycle;
  realtime reset_fall_time;
  realtime reset_rise_time;
  logic [127:0] progress_mark;
  int progress_cycle;

  // AHB-Lite master
  logic [15:0] command_address [COMMAND_SLOTS];
  logic [31:0] command_data [COMMAND_SLOTS];
  logic command_write [COMMAND_SLOTS];
  logic [2:0] command_size [COMMAND_SLOTS];
  int command_count;
  int hreset_at;
  int hreset_length;

  logic [31:0] reply_data [COMMAND_SLOTS];
  logic reply_error [COMMAND_SLOTS];
  logic reply_aborted [COMMAND_SLOTS];
  int reply_issue_cycle [COMMAND_SLOTS];
  realtime reply_address_time [COMMAND_SLOTS];
  realtime reply_done_time [COMMAND_SLOTS];
  int reply_done_cycle [COMMAND_SLOTS];
  int reply_output_beats [COMMAND_SLOTS];
  int issued_count;
  int done_count;
  int hclk_cycle;
  int hreset_remaining;
  bit ahb_seen_reset;
  bit address_busy;
  int address_index;
  bit data_busy;
  int data_index;
  bit error_second;

  int fault_partition;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s", reason);
    $fatal(1);
  endtask

  function automatic string describe_beat(input int beat);
    int offset;
    offset = beat % SLOT_OUTPUT_BEATS;
    return $sformatf("%0d (slot %0d symbol %0d tone %0d port %0d)", beat, beat / SLOT_OUTPUT_BEATS,
                     offset / (2 * TONES), (offset % (2 * TONES)) / 2, offset % 2);
  endfunction

  task automatic check_output_beat(input int beat, input logic [193:0] got);
    logic [193:0] expected;
    expected = expected_beats[beat][193:0];
    // data of a slot whose estimates are undefined is not compared
    if (expected_beats[beat][194])
      got[191:0] = expected[191:0];
    if (got === expected)
      return;
    if (got[193] !== expected[193])
      fail($sformatf("output beat %s eq_tuser expected %0d got %0d", describe_beat(beat), expected[193], got[193]));
    if (got[192] !== expected[192])
      fail($sformatf("output beat %s eq_tlast expected %0d got %0d", describe_beat(beat), expected[192], got[192]));
    for (int lane = 0; lane < 8; lane++)
      if (got[24 * lane +: 24] !== expected[24 * lane +: 24])
        fail($sformatf("output beat %s lane %0d expected (%0d, %0d) got (%0d, %0d)", describe_beat(beat), lane,
                       $signed(expected[24 * lane + 12 +: 12]), $signed(expected[24 * lane +: 12]),
                       $signed(got[24 * lane + 12 +: 12]), $signed(got[24 * lane +: 12])));
  endtask

  // framing of a slot's output and its signature, where a run has only signatures
  task automatic fold_output_beat(input int beat, input logic [193:0] got);
    int offset;
    int slot;
    logic [255:0] value;
    offset = beat % SLOT_OUTPUT_BEATS;
    slot = beat / SLOT_OUTPUT_BEATS;
    if (got[193] !== (offset == 0))
      fail($sformatf("output beat %s eq_tuser is %0d", describe_beat(beat), got[193]));
    if (got[192] !== (offset % (2 * TONES) == 2 * TONES - 1))
      fail($sformatf("output beat %s eq_tlast is %0d", describe_beat(beat), got[192]));
    if (offset == 0)
      slot_folded[slot] = SIGNATURE_START;
    value = {62'd0, got};
    for (int word = 0; word < 4; word++)
      slot_folded[slot] = (slot_folded[slot] ^ value[64 * word +: 64]) * SIGNATURE_PRIME;
  endtask

  // stream source
  always @(posedge core_clk) begin
    if (source_epoch_seen != source_epoch) begin
      source_epoch_seen = source_epoch;
      input_taken = 0;
      slot_starts = 0;
      source_gap = 0;
      fft_tvalid <= 1'b0;
    end else begin
      if (fft_tvalid && fft_tready === 1'b1) begin
        if (fft_tuser && slot_starts < MAX_SLOTS) begin
          slot_start_time[slot_starts] = $realtime;
          slot_starts = slot_starts + 1;
        end
        input_taken = input_taken + 1;
      end
      if (!fft_tvalid || fft_tready === 1'b1) begin
        if (source_gaps && source_gap == 0) begin
          source_random = xorshift(source_random);
          if (source_random[11:0] == 12'd0)
            source_gap = 100 + int'(source_random[20:12]) % 300;
          else if (source_random[2:0] == 3'd0)
            source_gap = 1 + int'(source_random[5:4]);
        end
        if (source_gap > 0) begin
          source_gap = source_gap - 1;
          fft_tvalid <= 1'b0;
        end else if (input_taken < source_limit) begin
          fft_tvalid <= 1'b1;
          {fft_tuser, fft_tlast, fft_tdata} <= input_beats[(source_first + input_taken) % input_count][193:0];
        end else begin
          fft_tvalid <= 1'b0;
        end
      end
    end
  end

  // output monitor and receiver
  always @(posedge core_clk) begin
    monitor_cycle = monitor_cycle + 1;
    if (core_rst_n === 1'b1) begin
      if (monitor_quiet < 1000)
        monitor_quiet = monitor_quiet + 1;
    end else begin
      monitor_quiet = 0;
    end

    // from an arbitrary start state the outputs mean nothing until the first
    // reset has reached the output registers
    if (core_rst_n === 1'b0)
      monitor_reset_cycles = monitor_reset_cycles + 1;
    else
      monitor_reset_cycles = 0;
    if (monitor_arm_in_reset && monitor_reset_cycles >= 6) begin
      monitor_arm_in_reset = 1'b0;
      monitor_armed = 1'b1;
    end

    if (monitor_epoch_seen != monitor_epoch) begin
      monitor_epoch_seen = monitor_epoch;
      output_taken = 0;
      stall_valid = 1'b0;
    end

    if (monitor_armed && eq_tvalid === 1'b1 && eq_tready) begin
      if (output_taken >= monitor_limit)
        fail($sformatf("output beat %0d offered after the last expected beat", output_taken));
      if (monitor_folding)
        fold_output_beat(output_taken, {eq_tuser, eq_tlast, eq_tdata});
      else
        check_output_beat(output_taken, {eq_tuser, eq_tlast, eq_tdata});
      if (output_taken % SLOT_OUTPUT_BEATS == 0)
        slot_first_cycle[output_taken / SLOT_OUTPUT_BEATS] = monitor_cycle;
      if (output_taken % SLOT_OUTPUT_BEATS == SLOT_OUTPUT_BEATS - 1)
        slot_last_cycle[output_taken / SLOT_OUTPUT_BEATS] = monitor_cycle;
      output_taken = output_taken + 1;
    end

    // source rules on eq_*
    if (monitor_armed && stall_valid && monitor_quiet > 8) begin
      if (eq_tvalid !== 1'b1)
        fail($sformatf("eq_tvalid fell before output beat %0d was taken", output_taken));
      if ({eq_tuser, eq_tlast, eq_tdata} !== stall_beat)
        fail($sformatf("output beat %0d changed while eq_tready was low", output_taken));
    end
    stall_valid = eq_tvalid === 1'b1 && !eq_tready;
    stall_beat = {eq_tuser, eq_tlast, eq_tdata};

    // receiver
    if (sink_mode == SINK_ALWAYS) begin
      eq_tready <= 1'b1;
    end else begin
      // the first output beats meet a receiver that waits for eq_tvalid
      if (sink_timer == 0 && (sink_phase != 3 || output_taken >= 2000)) begin
        sink_phase = (sink_phase + 1) % 5;
        sink_timer = sink_phase == 4 ? 4000 : 3000;
        sink_count = 0;
        sink_open = 0;
      end
      if (sink_timer > 0)
        sink_timer = sink_timer - 1;
      sink_random = xorshift(sink_random);
      case (sink_phase)
        0: eq_tready <= sink_random[7];
        1: begin
          // single-cycle pulses
          if (sink_count > 0) begin
            sink_count = sink_count - 1;
            eq_tready <= 1'b0;
          end else begin
            sink_count = 1 + int'(sink_random[2:0]) % 6;
            eq_tready <= 1'b1;
          end
        end
        2: begin
          // long stalls
          if (sink_count > 0) begin
            sink_count = sink_count - 1;
            eq_tready <= 1'b0;
          end else if (sink_open > 0) begin
            sink_open = sink_open - 1;
            eq_tready <= 1'b1;
          end else begin
            sink_count = 200 + int'(sink_random[19:10]) % 700;
            sink_open = 50 + int'(sink_random[9:2]) % 250;
            eq_tready <= 1'b0;
          end
        end
        3: eq_tready <= eq_tvalid === 1'b1 && !eq_tready;
        default: eq_tready <= 1'b1;
      endcase
    end
  end

  // reset, scan and progress checks
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;

    if (core_rst_n === 1'b0 && reset_level)
      reset_fall_cycle = core_cycle;
    if (core_rst_n === 1'b1 && !reset_level)
      reset_rise_cycle = core_cycle;
    reset_level = core_rst_n === 1'b1;

    // reset takes hold 2 to 4 cycles after the fall and lasts 4 to 6 cycles past the rise
    if (reset_level ? (reset_rise_cycle - reset_fall_cycle > 6 && core_cycle - reset_rise_cycle <= 3)
                    : core_cycle - reset_fall_cycle >= 6) begin
      if (fft_tready !== 1'b0)
        fail($sformatf("fft_tready is not low %0d cycles into the core reset", core_cycle - reset_fall_cycle));
      if (eq_tvalid !== 1'b0)
        fail($sformatf("eq_tvalid is not low %0d cycles into the core reset", core_cycle - reset_fall_cycle));
    end

    if (scan_out !== '0)
      fail($sformatf("scan_out is %h with scan_mode low", scan_out));

    if ({input_taken, output_taken, done_count, command_count} != progress_mark) begin
      progress_mark = {input_taken, output_taken, done_count, command_count};
      progress_cycle = core_cycle;
    end
    if (core_cycle - progress_cycle > STALL_LIMIT)
      fail($sformatf("no progress for %0d core_clk cycles (input beats %0d, output beats %0d, AHB transfers %0d of %0d)",
                     STALL_LIMIT, input_taken, output_taken, done_count, command_count));
    if (core_cycle > RUN_LIMIT)
      fail($sformatf("run exceeds %0d core_clk cycles", RUN_LIMIT));
  end

  // core reset as the slave must see it
  always @(negedge core_rst_n)
    reset_fall_time = $realtime;

  always @(posedge core_rst_n)
    reset_rise_time = $realtime;

  function automatic bit core_must_be_in_reset(input realtime moment);
    realtime latest;
    latest = 4 * 2 * core_half;
    if (reset_fall_time > reset_rise_time)
      return moment >= reset_fall_time + latest || moment < reset_rise_time + latest;
    return moment >= reset_fall_time + latest && moment < reset_rise_time + latest;
  endfunction

  function automatic bit core_register(input logic [15:0] address);
    return address == ADDRESS_CONTROL || (address >= ADDRESS_DMRS && address <= ADDRESS_BIST_CYCLES) ||
           (address >= ADDRESS_SIGNATURE && address < ADDRESS_SIGNATURE + 16'd32);
  endfunction

  // the slave registers its read data from the two-flop synchronizer of the core's reset flag,
  // so a transfer sees the core as it was two hclk edges before its address phase
  task automatic check_reset_view(input int slot, input logic [31:0] data, input logic error);
    bit falling;
    string when;
    if (!core_must_be_in_reset(reply_address_time[slot] - 2 * 2 * hclk_half) || command_size[slot] != HSIZE_WORD)
      return;
    falling = reset_fall_time > reset_rise_time;
    when = $sformatf("addressed %.2f ns after core_rst_n %s", reply_address_time[slot] -
                     (falling ? reset_fall_time : reset_rise_time), falling ? "fell" : "rose");
    if (command_address[slot] == ADDRESS_HSTATUS && !command_write[slot] && !error && data[0] !== 1'b1)
      fail($sformatf("HSTATUS.CORE_RESET reads 0 in a read %s", when));
    if (core_register(command_address[slot]) && !error)
      fail($sformatf("%s of 0x%04h %s ends with OKAY while the core is in reset",
                     command_write[slot] ? "write" : "read", command_address[slot], when));
  endtask

  // AHB-Lite master
  task automatic retire(input int index, input logic [31:0] data, input logic error, input logic aborted);
    int slot;
    slot = index % COMMAND_SLOTS;
    if (index != done_count)
      fail($sformatf("AHB transfer %0d retired out of order", index));
    reply_data[slot] = data;
    reply_error[slot] = error;
    reply_aborted[slot] = aborted;
    reply_done_cycle[slot] = hclk_cycle;
    reply_done_time[slot] = $realtime;
    reply_output_beats[slot] = output_taken;
    if (!aborted)
      check_reset_view(slot, data, error);
    done_count = done_count + 1;
  endtask

  task automatic check_response();
    if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))
      fail("ahb_hreadyout or ahb_hresp is unknown");
    if (error_second) begin
      if (!(ahb_hresp && ahb_hreadyout))
        fail("ERROR response without its second cycle");
      error_second = 1'b0;
    end else if (ahb_hresp) begin
      if (ahb_hreadyout)
        fail($sformatf("one-cycle ERROR response at 0x%04h", command_address[data_index % COMMAND_SLOTS]));
      error_second = 1'b1;
    end
    if (!data_busy && !(ahb_hreadyout && !ahb_hresp))
      fail("slave not ready with OKAY while no transfer is in its data phase");
    if (data_busy && ahb_hreadyout && !ahb_hresp && !command_write[data_index % COMMAND_SLOTS] && $isunknown(ahb_hrdata))
      fail($sformatf("read of 0x%04h returns unknown bits", command_address[data_index % COMMAND_SLOTS]));
  endtask

  always @(posedge hclk) begin
    hclk_cycle = hclk_cycle + 1;
    if (hclk_cycle == hreset_at)
      hreset_remaining = hreset_length;

    if (hreset_remaining > 0) begin
      hreset_remaining = hreset_remaining - 1;
      if (data_busy) begin
        if (ahb_hresetn && ahb_hready === 1'b1)
          retire(data_index, ahb_hrdata, ahb_hresp, 1'b0);
        else
          retire(data_index, 32'd0, 1'b0, 1'b1);
      end
      if (address_busy)
        retire(address_index, 32'd0, 1'b0, 1'b1);
      data_busy = 1'b0;
      address_busy = 1'b0;
      error_second = 1'b0;
      ahb_seen_reset = 1'b1;
      ahb_hresetn <= 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= HTRANS_IDLE;
    end else begin
      if (ahb_hresetn && ahb_seen_reset)
        check_response();
      if (!ahb_hresetn || ahb_hready === 1'b1) begin
        if (ahb_hresetn && address_busy)
          reply_address_time[address_index % COMMAND_SLOTS] = $realtime;
        if (ahb_hresetn && data_busy)
          retire(data_index, ahb_hrdata, ahb_hresp, 1'b0);
        data_busy = ahb_hresetn && address_busy;
        data_index = address_index;
        if (data_busy)
          ahb_hwdata <= command_data[data_index % COMMAND_SLOTS];
        if (issued_count < command_count) begin
          address_index = issued_count;
          address_busy = 1'b1;
          issued_count = issued_count + 1;
          reply_issue_cycle[address_index % COMMAND_SLOTS] = hclk_cycle;
          ahb_hsel <= 1'b1;
          ahb_htrans <= HTRANS_NONSEQ;
          ahb_haddr <= command_address[address_index % COMMAND_SLOTS];
          ahb_hwrite <= command_write[address_index % COMMAND_SLOTS];
          ahb_hsize <= command_size[address_index % COMMAND_SLOTS];
        end else begin
          address_busy = 1'b0;
          ahb_hsel <= 1'b0;
          ahb_htrans <= HTRANS_IDLE;
        end
      end
      ahb_hresetn <= 1'b1;
    end
  end

  task automatic ahb_push(input logic [15:0] address, input logic write, input logic [31:0] data,
                          input logic [2:0] size, output int index);
    int slot;
    wait (command_count - done_count < COMMAND_SLOTS - 1);
    index = command_count;
    slot = index % COMMAND_SLOTS;
    command_address[slot] = address;
    command_write[slot] = write;
    command_data[slot] = data;
    command_size[slot] = size;
    command_count = command_count + 1;
  endtask

  task automatic ahb_collect(input int index, output logic [31:0] data, output logic error, output logic aborted);
    int slot;
    wait (done_count > index);
    slot = index % COMMAND_SLOTS;
    data = reply_data[slot];
    error = reply_error[slot];
    aborted = reply_aborted[slot];
  endtask

  task automatic ahb_access(input logic [15:0] address, input logic write, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output logic error);
    int index;
    logic aborted;
    ahb_push(address, write, data, size, index);
    ahb_collect(index, read_data, error, aborted);
    if (aborted)
      fail($sformatf("AHB transfer to 0x%04h cut by a reset of the bench's own", address));
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_access(address, 1'b1, data, HSIZE_WORD, unused, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%04h ends with ERROR", data, address));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    ahb_access(address, 1'b0, 32'd0, HSIZE_WORD, data, error);
    if (error)
      fail($sformatf("read of 0x%04h ends with ERROR", address));
  endtask

  task automatic ahb_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic ahb_expect_error(input logic [15:0] address, input logic write, input logic [2:0] size, input string what);
    logic [31:0] data;
    logic error;
    ahb_access(address, write, 32'hFFFF_FFFF, size, data, error);
    if (!error)
      fail($sformatf("%s to 0x%04h ends with OKAY, expected ERROR", what, address));
  endtask

  // hclk reset, starting delay cycles after the next hclk edge
  task automatic schedule_ahb_reset(input int delay);
    @(negedge hclk);
    hreset_length = AHB_RESET_CYCLES;
    hreset_at = hclk_cycle + 1 + delay;
  endtask

  task automatic wait_ahb_reset_over();
    wait (hclk_cycle >= hreset_at + hreset_length);
    @(negedge hclk);
  endtask

  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(0.3ns);
    core_rst_n = 1'b1;
  endtask

  // status reads kept three deep, so that one is addressed in every hclk cycle
  task automatic wait_core_running();
    int index [3];
    logic [31:0] status;
    logic error;
    logic aborted;
    for (int i = 0; i < 3; i++)
      ahb_push(ADDRESS_HSTATUS, 1'b0, 32'd0, HSIZE_WORD, index[i]);
    for (int poll = 0; poll < 200; poll++) begin
      ahb_collect(index[poll % 3], status, error, aborted);
      if (error || aborted)
        fail("a read of HSTATUS fails after a core reset");
      if (!status[0]) begin
        for (int i = 1; i < 3; i++)
          ahb_collect(index[(poll + i) % 3], status, error, aborted);
        return;
      end
      ahb_push(ADDRESS_HSTATUS, 1'b0, 32'd0, HSIZE_WORD, index[poll % 3]);
    end
    fail("HSTATUS.CORE_RESET stays 1 after the core reset ends");
  endtask

  task automatic clear_reset_seen();
    ahb_write(ADDRESS_HSTATUS, 32'h2);
    ahb_expect(ADDRESS_HSTATUS, 32'h0, "HSTATUS after CORE_RESET_SEEN is cleared");
  endtask

  task automatic expect_reset_seen(input string what);
    logic [31:0] status;
    ahb_read(ADDRESS_HSTATUS, status);
    if (status !== 32'h2)
      fail($sformatf("HSTATUS reads 0x%08h %s, expected CORE_RESET_SEEN alone", status, what));
    clear_reset_seen();
  endtask

  task automatic power_on();
    repeat (24) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core_running();
    expect_reset_seen("after power-on");
  endtask

  // case files
  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  // an irregular case may hold slots of any length, and its writes after the leading ones
  // are made by its run
  task automatic load_case(input string name, input bit irregular = 1'b0);
    string folder;
    folder = {case_root, "/", name};
    require_file({folder, "/lengths.hex"});
    require_file({folder, "/fft.hex"});
    require_file({folder, "/expected.hex"});
    require_file({folder, "/registers.hex"});
    for (int i = 0; i < 4; i++)
      case_lengths[i] = '1;
    $readmemh({folder, "/lengths.hex"}, case_lengths);
    if (case_lengths[3][35])
      fail($sformatf("%s/lengths.hex has fewer than four lines", folder));
    input_count = int'(case_lengths[0][31:0]);
    output_count = int'(case_lengths[1][31:0]);
    write_count = int'(case_lengths[2][31:0]);
    leading_count = int'(case_lengths[3][31:0]);
    if (irregular) begin
      if (input_count < 1 || input_count > MAX_INPUT_BEATS)
        fail($sformatf("%s holds %0d input beats", folder, input_count));
      if (output_count < 0 || output_count > MAX_OUTPUT_BEATS || output_count % SLOT_OUTPUT_BEATS != 0)
        fail($sformatf("%s holds %0d output beats, not whole slots", folder, output_count));
    end else begin
      if (input_count < SLOT_INPUT_BEATS || input_count > MAX_INPUT_BEATS || input_count % SLOT_INPUT_BEATS != 0)
        fail($sformatf("%s holds %0d input beats, not whole slots", folder, input_count));
      if (output_count != 2 * input_count)
        fail($sformatf("%s holds %0d output beats for %0d input beats", folder, output_count, input_count));
    end
    if (write_count < 1 || write_count > MAX_WRITES || leading_count < 1 || leading_count > write_count)
      fail($sformatf("%s holds %0d register writes, %0d of them before the first beat", folder, write_count, leading_count));
    if (!irregular && leading_count < write_count && input_count < 2 * SLOT_INPUT_BEATS)
      fail($sformatf("%s has writes for a second slot but only one slot", folder));

    input_beats[input_count - 1] = '1;
    register_writes[write_count - 1] = '1;
    $readmemh({folder, "/fft.hex"}, input_beats, 0, input_count - 1);
    $readmemh({folder, "/registers.hex"}, register_writes, 0, write_count - 1);
    if (input_beats[input_count - 1][195] || register_writes[write_count - 1][63])
      fail($sformatf("%s has files shorter than lengths.hex gives", folder));
    if (output_count > 0) begin
      expected_beats[output_count - 1] = '1;
      $readmemh({folder, "/expected.hex"}, expected_beats, 0, output_count - 1);
      if (expected_beats[output_count - 1][195])
        fail($sformatf("%s/expected.hex is shorter than lengths.hex gives", folder));
    end

    // table contents and tap class as the writes leave them
    begin
      int address;
      logic [31:0] low;
      address = 0;
      low = '0;
      shadow_class = 3'd0;
      for (int word = 0; word < TABLE_WORDS; word++)
        shadow_written[word] = 1'b0;
      for (int i = 0; i < write_count; i++) begin
        case (register_writes[i][47:32])
          ADDRESS_TABLE_ADDR: address = int'(register_writes[i][8:0]);
          ADDRESS_TABLE_LO: low = register_writes[i][31:0];
          ADDRESS_TABLE_HI: begin
            shadow_table[address] = {register_writes[i][31:0], low};
            shadow_written[address] = 1'b1;
            address = (address + 1) % TABLE_WORDS;
          end
          ADDRESS_FIT: shadow_class = register_writes[i][18:16];
          default: ;
        endcase
      end
    end
  endtask

  task automatic load_signatures();
    string path;
    path = {case_root, "/bist/signatures.hex"};
    require_file(path);
    for (int p = 0; p < 8; p++)
      expected_signatures[p] = '1;
    $readmemh(path, expected_signatures);
    if (expected_signatures[7][35])
      fail($sformatf("%s has fewer than eight lines", path));
  endtask

  // configuration and traffic
  task automatic configure();
    int index [MAX_WRITES];
    logic [31:0] data;
    logic error;
    logic aborted;
    int collected;
    collected = 0;
    for (int i = 0; i < leading_count; i++) begin
      ahb_push(register_writes[i][47:32], 1'b1, register_writes[i][31:0], HSIZE_WORD, index[i]);
      while (collected < i - 16 || (i == leading_count - 1 && collected <= i)) begin
        ahb_collect(index[collected], data, error, aborted);
        if (error || aborted)
          fail($sformatf("configuration write %0d (0x%08h to 0x%04h) fails", collected,
                         register_writes[collected][31:0], register_writes[collected][47:32]));
        collected = collected + 1;
      end
    end
  endtask

  // writes for the second slot, made well inside the first
  task automatic configure_later();
    if (leading_count == write_count)
      return;
    wait (input_taken >= 1000);
    for (int i = leading_count; i < write_count; i++)
      ahb_write(register_writes[i][47:32], register_writes[i][31:0]);
    if (input_taken >= SLOT_INPUT_BEATS - 1000)
      fail($sformatf("writes for the second slot done only at input beat %0d", input_taken));
  endtask

  // beats from the case's beat first on, wrapping at its end, and the outputs that they must give
  task automatic start_stream(input int first, input int beats, input int outputs, input bit gaps, input int receiver);
    sink_mode = receiver;
    monitor_limit = outputs;
    monitor_armed = 1'b1;
    monitor_epoch = monitor_epoch + 1;
    source_first = first;
    source_limit = beats;
    source_gaps = gaps;
    source_epoch = source_epoch + 1;
    wait (monitor_epoch_seen == monitor_epoch && source_epoch_seen == source_epoch);
  endtask

  task automatic finish_stream();
    wait (output_taken >= monitor_limit);
    sink_mode = SINK_ALWAYS;
    repeat (300) @(negedge core_clk);
    if (input_taken != source_limit)
      fail($sformatf("only %0d of %0d input beats taken", input_taken, source_limit));
  endtask

  task automatic stop_source();
    source_limit = 0;
    source_epoch = source_epoch + 1;
  endtask

  // runs
  task automatic run_stream_case(input string name, input bit gaps, input int receiver);
    load_case(name);
    power_on();
    configure();
    start_stream(0, input_count, output_count, gaps, receiver);
    configure_later();
    finish_stream();
  endtask

  task automatic run_workload();
    int slot_cycles;
    run_stream_case("default", 1'b0, SINK_ALWAYS);
    slot_cycles = 0;
    for (int slot = 0; slot < output_count / SLOT_OUTPUT_BEATS; slot++)
      if (slot_last_cycle[slot] - slot_first_cycle[slot] + 1 > slot_cycles)
        slot_cycles = slot_last_cycle[slot] - slot_first_cycle[slot] + 1;
    $display("FIGURE slot_cycles %0d", slot_cycles);
    $display("FIGURE mac_lanes %0d", MAC_LANES);
    if (output_count >= 2 * SLOT_OUTPUT_BEATS)
      $display("FIGURE slot_period %0d", slot_first_cycle[1] - slot_first_cycle[0]);
  endtask

  task automatic run_table_write();
    int selected_word;
    int other_word;
    int idle_bank_beats;
    int index;
    logic [31:0] data;
    logic error;
    logic aborted;
    int slot;

    load_case("default");
    power_on();
    configure();
    selected_word = 256 * int'(shadow_class[2]) + 32 * int'(shadow_class[1:0]) + 2 * 5;
    other_word = 256 * int'(!shadow_class[2]) + 32 * int'(shadow_class[1:0]) + 2 * 3 + 1;
    if (!shadow_written[selected_word])
      fail($sformatf("the default case does not write table word %0d", selected_word));
    start_stream(0, SLOT_INPUT_BEATS, SLOT_OUTPUT_BEATS, 1'b0, SINK_ALWAYS);
    wait (output_taken >= 1000);

    ahb_write(ADDRESS_TABLE_ADDR, 32'(other_word));
    ahb_write(ADDRESS_TABLE_LO, ~shadow_table[other_word][31:0]);
    ahb_push(ADDRESS_TABLE_HI, 1'b1, ~shadow_table[other_word][63:32], HSIZE_WORD, index);
    ahb_collect(index, data, error, aborted);
    slot = index % COMMAND_SLOTS;
    if (error || aborted)
      fail($sformatf("table write to word %0d of the idle bank fails", other_word));
    idle_bank_beats = reply_output_beats[slot];
    if (idle_bank_beats >= 2000)
      fail($sformatf("table write to word %0d of the idle bank completes only at output beat %0d",
                     other_word, idle_bank_beats));

    ahb_write(ADDRESS_TABLE_ADDR, 32'(selected_word));
    ahb_write(ADDRESS_TABLE_LO, shadow_table[selected_word][31:0]);
    ahb_push(ADDRESS_TABLE_HI, 1'b1, shadow_table[selected_word][63:32], HSIZE_WORD, index);
    ahb_collect(index, data, error, aborted);
    slot = index % COMMAND_SLOTS;
    if (error || aborted)
      fail($sformatf("table write to word %0d of the bank in use fails", selected_word));
    // the last tap read leads the last beat at eq_tdata by the estimate pipeline
    if (reply_output_beats[slot] < SLOT_OUTPUT_BEATS - 128)
      fail($sformatf("table write to word %0d of the bank in use completes at output beat %0d, inside the output phase",
                     selected_word, reply_output_beats[slot]));
    $display("table write to the idle bank done at output beat %0d, to the bank in use at %0d",
             idle_bank_beats, reply_output_beats[slot]);

    finish_stream();
  endtask

  task automatic run_bist();
    logic [31:0] data;
    logic [31:0] cycles;
    logic [31:0] signatures [8];
    int start_cycle;
    int ready_cycle;
    bit done;

    load_signatures();
    power_on();
    ahb_expect(ADDRESS_CONTROL, 32'h0, "CONTROL before BIST");
    ahb_write(ADDRESS_BIST_CONTROL, 32'h1);
    start_cycle = core_cycle;
    ahb_expect(ADDRESS_BIST_STATUS, 32'h1, "BIST_STATUS just after START");
    ahb_expect(ADDRESS_BIST_CONTROL, 32'h0, "BIST_CONTROL during a run");
    ahb_write(ADDRESS_CONTROL, 32'h1);
    ahb_expect(ADDRESS_CONTROL, 32'h1, "CONTROL written during BIST");

    done = 1'b0;
    ready_cycle = -1;
    fork
      begin
        for (int poll = 0; !done; poll++) begin
          ahb_read(ADDRESS_BIST_STATUS, data);
          if (data[1]) begin
            if (data !== 32'h2)
              fail($sformatf("BIST_STATUS reads 0x%08h at the end of the run", data));
            done = 1'b1;
          end else if (data !== 32'h1) begin
            fail($sformatf("BIST_STATUS reads 0x%08h during the run", data));
          end else if (poll > 5000) begin
            fail("BIST does not finish");
          end
        end
      end
      while (!done) begin
        @(negedge core_clk);
        if (fft_tready === 1'b1 && ready_cycle < 0)
          ready_cycle = core_cycle;
      end
    join

    ahb_read(ADDRESS_BIST_CYCLES, cycles);
    $display("BIST_CYCLES %0d", cycles);
    if (cycles >= 50000 || cycles < 2 * 10 * 256)
      fail($sformatf("BIST_CYCLES is %0d", cycles));
    // the core starts BIST a crossing earlier than the START write completes
    if (ready_cycle >= 0 && ready_cycle < start_cycle + int'(cycles) - 40)
      fail($sformatf("fft_tready rises %0d cycles after START, during BIST", ready_cycle - start_cycle));
    for (int wait_cycles = 0; fft_tready !== 1'b1; wait_cycles++) begin
      if (wait_cycles > 200)
        fail("fft_tready stays low after BIST with ENABLE set");
      @(negedge core_clk);
    end

    for (int p = 0; p < 8; p++) begin
      ahb_read(ADDRESS_SIGNATURE + 16'(4 * p), signatures[p]);
      if (p == fault_partition) begin
        if (signatures[p] === expected_signatures[p][31:0])
          fail($sformatf("partition %0d gives the good-memory signature 0x%08h with its SRAM fault", p, signatures[p]));
      end else if (signatures[p] !== expected_signatures[p][31:0]) begin
        fail($sformatf("partition %0d signature 0x%08h, expected 0x%08h", p, signatures[p], expected_signatures[p][31:0]));
      end
    end

    // START while ENABLE is 1
    ahb_write(ADDRESS_BIST_CONTROL, 32'h1);
    ahb_expect(ADDRESS_BIST_STATUS, 32'h2, "BIST_STATUS after START with ENABLE 1");
    for (int c = 0; c < 6000; c++) begin
      @(negedge core_clk);
      if (fft_tready !== 1'b1)
        fail("fft_tready falls after START with ENABLE 1");
    end
    ahb_expect(ADDRESS_BIST_STATUS, 32'h2, "BIST_STATUS 6,000 cycles after START with ENABLE 1");
    ahb_expect(ADDRESS_BIST_CYCLES, cycles, "BIST_CYCLES after START with ENABLE 1");
    for (int p = 0; p < 8; p++)
      ahb_expect(ADDRESS_SIGNATURE + 16'(4 * p), signatures[p], "signature after START with ENABLE 1");

    // the partitions keep their signatures through a core reset, the register file does not
    core_reset_pulse();
    wait_core_running();
    expect_reset_seen("after the core reset that follows BIST");
    ahb_expect(ADDRESS_BIST_STATUS, 32'h0, "BIST_STATUS after a core reset");
    ahb_expect(ADDRESS_BIST_CYCLES, 32'h0, "BIST_CYCLES after a core reset");
    for (int p = 0; p < 8; p++)
      ahb_expect(ADDRESS_SIGNATURE + 16'(4 * p), 32'h0, "signature after a core reset");
  endtask

  task automatic run_reset_core();
    bit pulse_over;
    bit reset_seen;
    bit released;
    int index_status;
    int index_access;
    logic [31:0] status;
    logic [31:0] data;
    logic error;
    logic aborted;
    logic [31:0] probe_value;
    int resume_at;

    load_case("default");
    power_on();
    configure();
    start_stream(0, input_count, output_count, 1'b0, SINK_ALWAYS);
    wait (output_taken >= 1000 && input_taken > SLOT_INPUT_BEATS + TONES);

    pulse_over = 1'b0;
    probe_value = 32'h0042_01A3;
    fork
      begin
        #(0.3ns);
        resume_at = input_taken;
        stop_source();
        core_reset_pulse();
        pulse_over = 1'b1;
      end
      begin
        // a core register access right behind each status read
        reset_seen = 1'b0;
        for (int pair = 0; !reset_seen; pair++) begin
          if (pair > 100)
            fail("HSTATUS.CORE_RESET never reads 1 during the core reset");
          ahb_push(ADDRESS_HSTATUS, 1'b0, 32'd0, HSIZE_WORD, index_status);
          ahb_push(ADDRESS_CONTROL, 1'b0, 32'd0, HSIZE_WORD, index_access);
          ahb_collect(index_status, status, error, aborted);
          ahb_collect(index_access, data, error, aborted);
          if (status[0]) begin
            reset_seen = 1'b1;
            if (!error)
              fail("a read of CONTROL while HSTATUS.CORE_RESET reads 1 ends with OKAY");
          end
        end
        released = 1'b0;
        for (int pair = 0; !released; pair++) begin
          if (pair > 200)
            fail("HSTATUS.CORE_RESET stays 1 after the core reset");
          ahb_push(ADDRESS_HSTATUS, 1'b0, 32'd0, HSIZE_WORD, index_status);
          ahb_push(ADDRESS_DMRS, 1'b1, probe_value, HSIZE_WORD, index_access);
          ahb_collect(index_status, status, error, aborted);
          ahb_collect(index_access, data, error, aborted);
          if (!status[0]) begin
            released = 1'b1;
            if (error)
              fail("a write of DMRS in the cycle after HSTATUS.CORE_RESET reads 0 ends with ERROR");
          end
        end
      end
    join
    wait (pulse_over);

    ahb_expect(ADDRESS_DMRS, probe_value, "DMRS written just after the core reset");
    expect_reset_seen("after the core reset");

    // the source carries on where it stopped, inside slot 1, and wraps to slot 0; the beats before
    // that slot start must give no estimates, and slot 0 must match with DMRS back at its reset value
    if (resume_at <= SLOT_INPUT_BEATS)
      fail($sformatf("bench: the core reset came at input beat %0d, before slot 1", resume_at));
    ahb_write(ADDRESS_DMRS, DMRS_RESET);
    configure();
    start_stream(resume_at, input_count - resume_at + SLOT_INPUT_BEATS, SLOT_OUTPUT_BEATS, 1'b0, SINK_ALWAYS);
    finish_stream();
  endtask

  // slots cut short or run long between regular slots; an irregular slot's output beats, where
  // it has any, are checked for framing alone
  task automatic run_slot_length();
    load_case("slot_length", 1'b1);
    power_on();
    configure();
    start_stream(0, input_count, output_count, 1'b0, SINK_ALWAYS);
    finish_stream();
    $display("slot_length: %0d input beats in %0d slots, %0d output beats", input_count, slot_starts, output_taken);
  endtask

  // One DMRS write per trial slot, close to the slot's first beat. The slot must match the model
  // under the old or the new value as a whole: under the new value when the write completed
  // before the slot's first beat was taken, under the old one when it was addressed after that.
  task automatic run_slot_start_write();
    string path;
    int trials;
    int index;
    int slot;
    logic [31:0] data;
    logic error;
    logic aborted;
    realtime addressed [MAX_SLOTS];
    realtime completed [MAX_SLOTS];
    int misses;

    load_case("slot_start_write", 1'b1);
    trials = write_count - leading_count;
    if (input_count != SLOT_INPUT_BEATS || trials != WRITE_LEADS)
      fail($sformatf("slot_start_write holds %0d input beats and %0d trial writes, not one slot and %0d",
                     input_count, trials, WRITE_LEADS));
    path = {case_root, "/slot_start_write/slot_signatures.hex"};
    require_file(path);
    slot_alternatives[trials] = '1;
    $readmemh(path, slot_alternatives, 0, trials);
    if (slot_alternatives[trials][128])
      fail($sformatf("%s has fewer than %0d lines", path, trials + 1));

    power_on();
    configure();
    monitor_folding = 1'b1;
    start_stream(0, (trials + 1) * SLOT_INPUT_BEATS, (trials + 1) * SLOT_OUTPUT_BEATS, 1'b0, SINK_ALWAYS);
    for (int trial = 1; trial <= trials; trial++) begin
      wait (input_taken >= trial * SLOT_INPUT_BEATS - WRITE_LEAD[trial - 1]);
      ahb_push(register_writes[leading_count + trial - 1][47:32], 1'b1, register_writes[leading_count + trial - 1][31:0],
               HSIZE_WORD, index);
      ahb_collect(index, data, error, aborted);
      if (error || aborted)
        fail($sformatf("DMRS write of trial %0d fails", trial));
      addressed[trial] = reply_address_time[index % COMMAND_SLOTS];
      completed[trial] = reply_done_time[index % COMMAND_SLOTS];
    end
    finish_stream();

    misses = 0;
    for (slot = 0; slot <= trials; slot++) begin
      bit old_value;
      bit new_value;
      string taken;
      old_value = slot_folded[slot] === slot_alternatives[slot][127:64];
      new_value = slot_folded[slot] === slot_alternatives[slot][63:0];
      taken = new_value ? "the new value" : old_value ? "the old value" : "neither value";
      if (slot == 0) begin
        if (!old_value)
          fail($sformatf("slot 0, with no write near its start, gives signature %h, expected %h",
                         slot_folded[0], slot_alternatives[0][127:64]));
        continue;
      end
      $display("slot_start_write slot %0d: DMRS write pushed %0d cycles ahead, addressed at %.2f ns and completed at %.2f ns from the first beat; the slot takes %s",
               slot, WRITE_LEAD[slot - 1], addressed[slot] - slot_start_time[slot], completed[slot] - slot_start_time[slot], taken);
      if (!old_value && !new_value)
        misses++;
      else if (completed[slot] < slot_start_time[slot] && !new_value)
        misses++;
      else if (addressed[slot] > slot_start_time[slot] && !old_value)
        misses++;
    end
    if (misses > 0)
      fail($sformatf("%0d of %0d slots with a DMRS write near their start are not processed as the specification states",
                     misses, trials));
  endtask

  task automatic run_reset_ahb();
    int index_cut;
    int index_first;
    logic [31:0] data;
    logic error;
    logic aborted;

    load_case("default");
    power_on();
    configure();
    start_stream(0, SLOT_INPUT_BEATS, SLOT_OUTPUT_BEATS, 1'b0, SINK_ALWAYS);
    wait (output_taken >= 1000);

    // the reset cuts a crossing read, then a read waits for the first cycle after it
    @(negedge hclk);
    ahb_push(ADDRESS_DMRS, 1'b0, 32'd0, HSIZE_WORD, index_cut);
    hreset_length = AHB_RESET_CYCLES;
    hreset_at = hclk_cycle + 3;
    wait (hclk_cycle >= hreset_at);
    @(negedge hclk);
    ahb_push(ADDRESS_CONTROL, 1'b0, 32'd0, HSIZE_WORD, index_first);
    ahb_collect(index_cut, data, error, aborted);
    ahb_collect(index_first, data, error, aborted);
    if (aborted || error)
      fail("the read of CONTROL in the first cycle after ahb_hresetn rises fails");
    if (reply_issue_cycle[index_first % COMMAND_SLOTS] != hreset_at + hreset_length)
      fail("bench: the first transfer after the hclk reset was not placed in the first cycle");
    if (data !== 32'h1)
      fail($sformatf("CONTROL reads 0x%08h in the first cycle after ahb_hresetn rises", data));
    expect_reset_seen("after the hclk reset");

    finish_stream();
  endtask

  task automatic run_reset_min();
    logic [31:0] data;
    int index_first;
    logic error;
    logic aborted;

    // core_clk domain alone, from power-up
    core_reset_pulse();
    repeat (12) @(negedge core_clk);

    // hclk domain alone
    schedule_ahb_reset(0);
    @(negedge hclk);
    ahb_push(ADDRESS_ID, 1'b0, 32'd0, HSIZE_WORD, index_first);
    ahb_collect(index_first, data, error, aborted);
    if (aborted || error || data !== ID_VALUE)
      fail($sformatf("ID read after the hclk reset from a random state gives 0x%08h", data));
    ahb_read(ADDRESS_HSTATUS, data);
    if (data[1] !== 1'b1 || data[0] !== 1'b0)
      fail($sformatf("HSTATUS reads 0x%08h after the hclk reset", data));
    ahb_read(ADDRESS_CONTROL, data);

    // both together
    schedule_ahb_reset(0);
    core_reset_pulse();
    wait_ahb_reset_over();
    wait_core_running();
    expect_reset_seen("after both resets");
    ahb_expect(ADDRESS_CONTROL, 32'h0, "CONTROL after both resets");
    ahb_expect(ADDRESS_DMRS, DMRS_RESET, "DMRS after both resets");
    ahb_expect(ADDRESS_CRS_CELL, CRS_CELL_RESET, "CRS_CELL after both resets");
    ahb_expect(ADDRESS_CRS_TONES, CRS_TONES_RESET, "CRS_TONES after both resets");
    ahb_expect(ADDRESS_SLOT, 32'h0, "SLOT after both resets");
    ahb_expect(ADDRESS_FIT, FIT_RESET, "FIT after both resets");
    ahb_expect(ADDRESS_TABLE_ADDR, 32'h0, "TABLE_ADDR after both resets");
    ahb_expect(ADDRESS_BIST_STATUS, 32'h0, "BIST_STATUS after both resets");

    // one checked slot, whose DMRS symbols carry CRS only through the reset mask
    load_case("reset_crs");
    configure();
    start_stream(0, SLOT_INPUT_BEATS, SLOT_OUTPUT_BEATS, 1'b0, SINK_ALWAYS);
    finish_stream();
  endtask

  // one trial of a reset against a write, which goes out at an hclk edge of the given parity
  task automatic crossing_trial(input logic [15:0] address, input logic [31:0] value, input bit core_side,
                                input int cycle, input int step, input int parity, output int write_cycles);
    int index;
    logic [31:0] data;
    logic error;
    logic aborted;
    bit pulse_over;
    @(negedge hclk);
    if ((hclk_cycle + 1) % 2 != parity)
      @(negedge hclk);
    if (!core_side && cycle >= 0) begin
      hreset_length = AHB_RESET_CYCLES;
      hreset_at = hclk_cycle + 1 + cycle;
    end
    ahb_push(address, 1'b1, value, HSIZE_WORD, index);
    pulse_over = !core_side || cycle < 0;
    fork
      if (core_side && cycle >= 0) begin
        wait (issued_count > index);
        repeat (cycle) #2.5ns;
        repeat (step) #0.4ns;
        #0.15ns;
        core_reset_pulse();
        pulse_over = 1'b1;
      end
      ahb_collect(index, data, error, aborted);
    join
    wait (pulse_over);
    if (!core_side && cycle >= 0)
      wait_ahb_reset_over();
    if (cycle < 0 && (error || aborted))
      fail($sformatf("write of 0x%08h to 0x%04h fails without a reset", value, address));
    write_cycles = reply_done_cycle[index % COMMAND_SLOTS] - reply_issue_cycle[index % COMMAND_SLOTS];
  endtask

  task automatic run_reset_crossing();
    int write_cycles;
    int trials;
    int unused;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] old_address;
    logic [31:0] data;
    logic [31:0] address_now;
    logic [15:0] address;

    power_on();
    trials = 0;

    // core reset against a DMRS write, in each hclk cycle at six core_clk phases
    crossing_trial(ADDRESS_DMRS, 32'h0001_01C3, 1'b1, -1, 0, 0, write_cycles);
    ahb_write(ADDRESS_DMRS, DMRS_RESET);
    for (int cycle = 0; cycle <= write_cycles; cycle++) begin
      for (int step = 0; step < 6; step++) begin
        trials++;
        value = {16'(trials), 7'd0, 1'b1, 4'd12, 4'd3};
        crossing_trial(ADDRESS_DMRS, value, 1'b1, cycle, step, trials % 2, unused);
        wait_core_running();
        ahb_read(ADDRESS_DMRS, data);
        if (data !== DMRS_RESET && data !== value)
          fail($sformatf("DMRS reads 0x%08h after a core reset %0d hclk cycles and %0d steps into its write of 0x%08h",
                         data, cycle, step, value));
        expect_reset_seen("after a core reset across a write");
      end
    end

    // hclk reset against DMRS and TABLE_HI writes, in each hclk cycle from both hclk parities
    for (int target = 0; target < 2; target++) begin
      address = target == 0 ? ADDRESS_DMRS : ADDRESS_TABLE_HI;
      crossing_trial(address, 32'h0002_01C3, 1'b0, -1, 0, 0, write_cycles);
      for (int parity = 0; parity < 2; parity++) begin
        for (int cycle = 1; cycle <= write_cycles + 1; cycle++) begin
          trials++;
          value = {16'(trials), 7'd0, 1'b1, 4'd12, 4'd3};
          ahb_read(address, old_value);
          ahb_read(ADDRESS_TABLE_ADDR, old_address);
          crossing_trial(address, value, 1'b0, cycle, 0, parity, unused);
          ahb_read(address, data);
          ahb_read(ADDRESS_TABLE_ADDR, address_now);
          if (data !== old_value && data !== value)
            fail($sformatf("0x%04h reads 0x%08h after an hclk reset %0d cycles into its write of 0x%08h (old 0x%08h)",
                           address, data, cycle, value, old_value));
          if (target == 1 && address_now !== (data === value ? (old_address + 1) % TABLE_WORDS : old_address))
            fail($sformatf("TABLE_ADDR goes from %0d to %0d while TABLE_HI reads 0x%08h after an hclk reset %0d cycles into its write",
                           old_address, address_now, data, cycle));
          expect_reset_seen("after an hclk reset across a write");
        end
      end
    end
    $display("reset_crossing trials %0d", trials);
  endtask

  // The test-control chain (counter, se_sample, se_retimed) is shifted on test_clk with the other
  // clocks stopped, and its group clock gates stay shut, so the rest of the design keeps its state.
  // The chain is found at any length up to eight and either polarity: se_sample sits on a gated
  // test_clk, which a zero-delay simulation may order either side of the counter, and a stitched
  // netlist may invert the chain.
  task automatic check_test_chain();
    logic [63:0] pattern;
    logic [63:0] seen;
    bit found;

    clocks_paused = 1'b1;
    #(10ns);
    scan_mode = 1'b1;
    scan_divider_enable = 1'b1;
    pattern = 64'h3C5A_96F0_0FE1_7D28;
    for (int i = 0; i < 64; i++) begin
      scan_in[TEST_CHAIN] = pattern[i];
      #(1.25ns);
      test_clk = 1'b1;
      #(1.25ns);
      test_clk = 1'b0;
      seen[i] = scan_out[TEST_CHAIN];
    end
    found = 1'b0;
    for (int length = 1; length <= 8; length++)
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit match;
        match = 1'b1;
        for (int i = length - 1; i < 64; i++)
          if (seen[i] !== (pattern[i - length + 1] ^ inverted[0]))
            match = 1'b0;
        found = found || match;
      end
    if (!found)
      fail($sformatf("test-control chain gives %h for %h shifted in", seen, pattern));

    scan_in = '0;
    scan_divider_enable = 1'b0;
    #(5ns);
    scan_mode = 1'b0;
    #(5ns);
    clocks_paused = 1'b0;
  endtask

  task automatic run_registers();
    logic [15:0] writable_address [8];
    logic [31:0] writable_mask [8];
    logic [31:0] patterns [4];
    logic [15:0] unmapped [9];
    logic [31:0] snapshot [16];
    logic [15:0] mapped [16];
    logic [31:0] data;

    power_on();
    ahb_expect(ADDRESS_ID, ID_VALUE, "ID");

    // reset values
    ahb_expect(ADDRESS_HSTATUS, 32'h0, "HSTATUS");
    ahb_expect(ADDRESS_CONTROL, 32'h0, "CONTROL reset value");
    ahb_expect(ADDRESS_DMRS, DMRS_RESET, "DMRS reset value");
    ahb_expect(ADDRESS_CRS_CELL, CRS_CELL_RESET, "CRS_CELL reset value");
    ahb_expect(ADDRESS_CRS_TONES, CRS_TONES_RESET, "CRS_TONES reset value");
    ahb_expect(ADDRESS_SLOT, 32'h0, "SLOT reset value");
    ahb_expect(ADDRESS_FIT, FIT_RESET, "FIT reset value");
    ahb_expect(ADDRESS_TABLE_ADDR, 32'h0, "TABLE_ADDR reset value");
    ahb_expect(ADDRESS_TABLE_LO, 32'h0, "TABLE_LO reset value");
    ahb_expect(ADDRESS_TABLE_HI, 32'h0, "TABLE_HI reset value");
    ahb_expect(ADDRESS_BIST_CONTROL, 32'h0, "BIST_CONTROL reset value");
    ahb_expect(ADDRESS_BIST_STATUS, 32'h0, "BIST_STATUS reset value");
    ahb_expect(ADDRESS_BIST_CYCLES, 32'h0, "BIST_CYCLES reset value");
    for (int p = 0; p < 8; p++)
      ahb_expect(ADDRESS_SIGNATURE + 16'(4 * p), 32'h0, "SIGNATURE reset value");

    // writable fields
    writable_address = '{ADDRESS_CONTROL, ADDRESS_DMRS, ADDRESS_CRS_CELL, ADDRESS_CRS_TONES,
                         ADDRESS_SLOT, ADDRESS_FIT, ADDRESS_TABLE_ADDR, ADDRESS_TABLE_LO};
    writable_mask = '{32'h0000_0001, 32'hFFFF_01FF, 32'h3FFF_01FF, 32'h07FF_7FF3,
                      32'h0000_001F, 32'h0007_0FFF, 32'h0000_01FF, 32'hFFFF_FFFF};
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    foreach (patterns[i])
      for (int r = 0; r < 8; r++) begin
        ahb_write(writable_address[r], patterns[i]);
        ahb_expect(writable_address[r], patterns[i] & writable_mask[r], "read-back of written fields");
      end
    ahb_write(ADDRESS_BIST_CONTROL, 32'hFFFF_FFFE);
    ahb_expect(ADDRESS_BIST_CONTROL, 32'h0, "BIST_CONTROL read-back");
    ahb_expect(ADDRESS_BIST_STATUS, 32'h0, "BIST_STATUS after a write of BIST_CONTROL without START");

    // table window
    ahb_write(ADDRESS_TABLE_ADDR, 32'd510);
    ahb_write(ADDRESS_TABLE_LO, 32'h0123_4567);
    ahb_write(ADDRESS_TABLE_HI, 32'h89AB_CDEF);
    ahb_expect(ADDRESS_TABLE_ADDR, 32'd511, "TABLE_ADDR after a table write");
    ahb_expect(ADDRESS_TABLE_LO, 32'h0123_4567, "TABLE_LO after a table write");
    ahb_expect(ADDRESS_TABLE_HI, 32'h89AB_CDEF, "TABLE_HI after a table write");
    ahb_write(ADDRESS_TABLE_HI, 32'h7654_3210);
    ahb_expect(ADDRESS_TABLE_ADDR, 32'd0, "TABLE_ADDR after a table write to word 511");
    ahb_write(ADDRESS_TABLE_HI, 32'hFFFF_FFFF);
    ahb_expect(ADDRESS_TABLE_ADDR, 32'd1, "TABLE_ADDR after a table write to word 0");
    ahb_expect(ADDRESS_TABLE_HI, 32'hFFFF_FFFF, "TABLE_HI read-back");

    // a known state for the checks below
    ahb_write(ADDRESS_CONTROL, 32'h1);
    ahb_write(ADDRESS_DMRS, 32'h5A5A_01C3);
    ahb_write(ADDRESS_CRS_CELL, 32'h0123_0045);
    ahb_write(ADDRESS_SLOT, 32'd19);
    mapped = '{ADDRESS_ID, ADDRESS_HSTATUS, ADDRESS_CONTROL, ADDRESS_DMRS, ADDRESS_CRS_CELL, ADDRESS_CRS_TONES,
               ADDRESS_SLOT, ADDRESS_FIT, ADDRESS_TABLE_ADDR, ADDRESS_TABLE_LO, ADDRESS_TABLE_HI,
               ADDRESS_BIST_CONTROL, ADDRESS_BIST_STATUS, ADDRESS_BIST_CYCLES, ADDRESS_SIGNATURE,
               ADDRESS_SIGNATURE + 16'd28};
    foreach (mapped[i])
      ahb_read(mapped[i], snapshot[i]);

    // unmapped addresses, including images of mapped ones above bit 7
    unmapped = '{16'h000C, 16'h003C, 16'h0060, 16'h00FC, 16'h0108, 16'h1010, 16'h4024, 16'h8008, 16'hFFFC};
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
      ahb_expect(unmapped[i], 32'h0, "unmapped address");
    end

    // ERROR responses
    ahb_expect_error(ADDRESS_ID, 1'b0, HSIZE_HALFWORD, "halfword read");
    ahb_expect_error(ADDRESS_DMRS, 1'b1, HSIZE_HALFWORD, "halfword write");
    ahb_expect_error(ADDRESS_CONTROL, 1'b1, HSIZE_BYTE, "byte write");
    ahb_expect_error(ADDRESS_HSTATUS, 1'b0, HSIZE_DOUBLEWORD, "doubleword read");
    ahb_expect_error(ADDRESS_ID + 16'd2, 1'b0, HSIZE_WORD, "unaligned read");
    ahb_expect_error(ADDRESS_DMRS + 16'd2, 1'b1, HSIZE_WORD, "unaligned write");
    ahb_expect_error(ADDRESS_SLOT + 16'd1, 1'b1, HSIZE_WORD, "unaligned write");
    ahb_expect_error(16'h0066, 1'b1, HSIZE_WORD, "unaligned write to an unmapped address");

    foreach (mapped[i])
      ahb_expect(mapped[i], snapshot[i], "register after unmapped and refused writes");

    // core reset alone
    core_reset_pulse();
    wait_core_running();
    ahb_write(ADDRESS_HSTATUS, 32'hFFFF_FFFD);
    expect_reset_seen("after a core reset and a write without bit 1");
    ahb_expect(ADDRESS_CONTROL, 32'h0, "CONTROL after a core reset");
    ahb_expect(ADDRESS_DMRS, DMRS_RESET, "DMRS after a core reset");
    ahb_expect(ADDRESS_CRS_CELL, CRS_CELL_RESET, "CRS_CELL after a core reset");
    ahb_expect(ADDRESS_SLOT, 32'h0, "SLOT after a core reset");
    ahb_expect(ADDRESS_TABLE_ADDR, 32'h0, "TABLE_ADDR after a core reset");
    ahb_expect(ADDRESS_ID, ID_VALUE, "ID after a core reset");

    // test-control chain, then the register file as it was
    if ($test$plusargs("test_chain")) begin
      check_test_chain();
      ahb_expect(ADDRESS_DMRS, DMRS_RESET, "DMRS after the test-control chain was shifted");
      ahb_expect(ADDRESS_ID, ID_VALUE, "ID after the test-control chain was shifted");
    end
  endtask

  initial begin
    string test;
    real period_ns;
    int seed;

    if (!$value$plusargs("test=%s", test))
      test = "";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("fault_partition=%d", fault_partition))
      fault_partition = -1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // bench state, also under a randomized start
    test_clk = 1'b0;
    scan_mode = 1'b0;
    scan_enable = 1'b0;
    scan_divider_enable = 1'b0;
    scan_in = '0;
    fft_tvalid = 1'b0;
    fft_tdata = '0;
    fft_tlast = 1'b0;
    fft_tuser = 1'b0;
    eq_tready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = HSIZE_WORD;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    source_epoch = 0;
    source_epoch_seen = 0;
    source_first = 0;
    source_limit = 0;
    source_gaps = 1'b0;
    input_taken = 0;
    source_gap = 0;
    source_random = 32'h1234_5678 ^ 32'(seed);
    monitor_epoch = 0;
    monitor_epoch_seen = 0;
    monitor_folding = 1'b0;
    slot_starts = 0;
    monitor_limit = 0;
    monitor_armed = 1'b0;
    monitor_arm_in_reset = 1'b1;
    monitor_reset_cycles = 0;
    output_taken = 0;
    monitor_cycle = 0;
    monitor_quiet = 0;
    stall_valid = 1'b0;
    stall_beat = '0;
    sink_mode = SINK_ALWAYS;
    sink_random = 32'h8765_4321 ^ 32'(seed);
    sink_phase = 3;
    sink_timer = 0;
    sink_count = 0;
    sink_open = 0;
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      slot_first_cycle[slot] = 0;
      slot_last_cycle[slot] = 0;
    end
    core_cycle = 0;
    reset_level = 1'b1;
    reset_fall_cycle = -1000;
    reset_rise_cycle = -1000;
    reset_fall_time = 0.0;
    reset_rise_time = -1000.0;
    progress_mark = '0;
    progress_cycle = 0;
    command_count = 0;
    issued_count = 0;
    done_count = 0;
    hclk_cycle = 0;
    hreset_remaining = 0;
    address_busy = 1'b0;
    address_index = 0;
    data_busy = 1'b0;
    data_index = 0;
    error_second = 1'b0;

    if (test == "reset_min") begin
      // start from whatever state the simulator gave the design
      core_rst_n = 1'b0;
      ahb_hresetn = 1'b1;
      ahb_seen_reset = 1'b0;
      hreset_at = -1;
      hreset_length = 0;
      monitor_arm_in_reset = 1'b0;
    end else begin
      core_rst_n = 1'b0;
      ahb_hresetn = 1'b0;
      ahb_seen_reset = 1'b1;
      hreset_at = 1;
      hreset_length = 8;
    end

    // verilator lint_off ZERODLY
    core_half = period_ns * 0.5ns;
    hclk_half = 1.25ns;
    clocks_on = 1'b1;
    clocks_paused = 1'b0;
    core_clk = 1'b0;
    hclk = 1'b0;
    fork
      while (clocks_on) begin
        #(core_half);
        if (clocks_on && (!clocks_paused || core_clk))
          core_clk = !core_clk;
      end
      begin
        // hclk is asynchronous to core_clk, so its edges keep off the core_clk grid
        #(0.37ns);
        while (clocks_on) begin
          #(hclk_half);
          if (clocks_on && (!clocks_paused || hclk))
            hclk = !hclk;
        end
      end
    join_none

    if (test == "workload")
      run_workload();
    else if (test == "backpressure")
      run_stream_case("default", 1'b1, SINK_MIXED);
    else if (test == "config")
      run_stream_case("config", 1'b0, SINK_ALWAYS);
    else if (test == "table_write")
      run_table_write();
    else if (test == "slot_length")
      run_slot_length();
    else if (test == "slot_start_write")
      run_slot_start_write();
    else if (test == "bist")
      run_bist();
    else if (test == "bist_fault" && fault_partition >= 0 && fault_partition < 8)
      run_bist();
    else if (test == "bist_fault")
      fail("bist_fault needs +fault_partition=<0 to 7>");
    else if (test == "reset_core")
      run_reset_core();
    else if (test == "reset_ahb")
      run_reset_ahb();
    else if (test == "reset_min")
      run_reset_min();
    else if (test == "reset_crossing")
      run_reset_crossing();
    else if (test == "registers")
      run_registers();
    else
      fail($sformatf("unknown run '%s'", test));

    $display("BENCH PASS");
    clocks_on = 1'b0;
  end

endmodule
