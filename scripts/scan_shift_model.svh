  wire state [FLOPS];
  wire next [FLOPS];
  wire clocked [FLOPS];
  wire chain_enable [CHAINS];
  wire [GROUPS-1:0] group_clock;
  wire sample_clock;

  logic link_inversion [FLOPS];
  bit model [FLOPS];
  bit known [FLOPS];
  bit sampled_next [FLOPS];
  bit sampled_clocked [FLOPS];
  bit sampled_out [CHAINS];
  bit sampled_enable [CHAINS];
  bit driven [CHAINS];
  bit captured [CHAINS];
  int unloaded [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int pulses [GROUPS];
  int handled [GROUPS];
  int captures [GROUPS];
  int errors;
  bit wanted_enable = 1'b1;
  int enable_changes;

  initial $readmemb("scan_links.mem", link_inversion);

  // the tester moves scan_enable ENABLE_DELAY into its cycle, which starts at the
  // test_clk edge that clocks the scan_enable sample flop
  always @(posedge sample_clock) begin
    #(ENABLE_DELAY);
    if (scan_enable != wanted_enable) enable_changes++;
    scan_enable = wanted_enable;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_pulse
    always @(posedge group_clock[g]) pulses[g] = pulses[g] + 1;
  end

  function automatic void mismatch(int chain, string what);
    mismatches[chain]++;
    if (errors < 20) $display("MISMATCH chain %0d: %s at %t", CHAIN_PORT[chain], what, $time);
    errors++;
  endfunction

  // expected QN of every flop
  function automatic void shift_chain(int chain);
    int first = CHAIN_FIRST[chain];
    int last = first + CHAIN_LENGTH[chain] - 1;
    if (known[last]) begin
      compared[chain]++;
      if (sampled_out[chain] != (model[last] ^ CHAIN_TAIL[chain])) begin
        mismatch(chain, $sformatf("scan_out %b, expected %b", sampled_out[chain], model[last] ^ CHAIN_TAIL[chain]));
      end
    end
    for (int k = last; k > first; k--) begin
      model[k] = !(model[k - 1] ^ link_inversion[k]);
      known[k] = known[k - 1];
    end
    model[first] = !(driven[chain] ^ link_inversion[first]);
    known[first] = 1'b1;
    if (captured[chain]) unloaded[chain]++;
  endfunction

  // a flop behind a closed clock gate keeps its state through the capture
  function automatic void capture_chain(int chain);
    for (int k = CHAIN_FIRST[chain]; k < CHAIN_FIRST[chain] + CHAIN_LENGTH[chain]; k++) begin
      if (sampled_clocked[k]) begin
        model[k] = !sampled_next[k];
        known[k] = 1'b1;
      end
    end
    captured[chain] = 1'b1;
  endfunction

  function automatic void compare_chain(int chain);
    for (int k = CHAIN_FIRST[chain]; k < CHAIN_FIRST[chain] + CHAIN_LENGTH[chain]; k++) begin
      if (known[k] && state[k] != model[k]) begin
        mismatch(chain, $sformatf("position %0d holds %b, expected %b", k - CHAIN_FIRST[chain], state[k], model[k]));
      end
    end
  endfunction

  // groups that pulsed since the last call
  task automatic settle();
    for (int g = 0; g < GROUPS; g++) begin
      int fresh = pulses[g] - handled[g];
      bit group_captured = 1'b0;
      handled[g] = pulses[g];
      if (fresh > 1) begin
        $display("ERROR group %0d pulsed %0d times in one test_clk cycle", g, fresh);
        errors++;
      end
      if (fresh == 0) continue;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_GROUP[chain] != g) continue;
        if (sampled_enable[chain]) begin
          shift_chain(chain);
        end else begin
          capture_chain(chain);
          group_captured = 1'b1;
        end
        compare_chain(chain);
        driven[chain] = 1'($urandom);
        scan_in[CHAIN_PORT[chain]] = driven[chain];
      end
      captures[g] += int'(group_captured);
    end
  endtask

  task automatic snapshot();
    for (int k = 0; k < FLOPS; k++) begin
      sampled_next[k] = next[k];
      sampled_clocked[k] = clocked[k];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      sampled_out[chain] = scan_out[CHAIN_PORT[chain]];
      sampled_enable[chain] = chain_enable[chain];
    end
  endtask

  // scan_enable takes the value asked for here only at the tester's next change
  task automatic cycle(bit enable);
    wanted_enable = enable;
    base_clock = 1'b1;
    #(HALF);
    base_clock = 1'b0;
    #(HALF / 2);
    settle();
    #(HALF / 2);
    snapshot();
  endtask

  function automatic bit loaded();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!known[CHAIN_FIRST[chain]] || !known[CHAIN_FIRST[chain] + CHAIN_LENGTH[chain] - 1]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit drained();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!captured[chain] || unloaded[chain] <= CHAIN_LENGTH[chain]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // load, capture once, unload
  task automatic flush();
    int limit = CYCLES_PER_TESTER * (LONGEST + 8);
    int cycles = 0;

    wanted_enable = 1'b1;
    #(HALF / 2);
    snapshot();
    while (!loaded() && cycles < limit) begin
      cycle(1'b1);
      cycles++;
    end
    if (!loaded()) begin
      $display("ERROR chains not loaded after %0d cycles", cycles);
      errors++;
    end

    repeat (CYCLES_PER_TESTER) cycle(1'b0);

    cycles = 0;
    while (!drained() && cycles < limit) begin
      cycle(1'b1);
      cycles++;
    end
    if (!drained()) begin
      $display("ERROR chains not unloaded after %0d cycles", cycles);
      errors++;
    end
  endtask

  task automatic summary();
    int total_compared = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_compared += compared[chain];
      $display("chain %0d group %0d length %0d compared %0d mismatches %0d", CHAIN_PORT[chain], CHAIN_GROUP[chain],
               CHAIN_LENGTH[chain], compared[chain], mismatches[chain]);
    end
    for (int g = 0; g < GROUPS; g++) begin
      $display("group %0d pulses %0d captures %0d", g, pulses[g], captures[g]);
      if (captures[g] != 1) begin
        $display("ERROR group %0d captured %0d times", g, captures[g]);
        errors++;
      end
    end
    $display("scan_enable changes %0d, each %.1f ns after a sample edge", enable_changes, ENABLE_DELAY);
    if (enable_changes != 2) begin
      $display("ERROR scan_enable changed %0d times, not 2", enable_changes);
      errors++;
    end
    $display("flops %0d chains %0d scan_out bits compared %0d errors %0d", FLOPS, CHAINS, total_compared, errors);
    if (errors == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL");
  endtask
