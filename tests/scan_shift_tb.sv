// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_SHIFTS = 4096;
  localparam int HALF_PERIOD_NS = 20;
  localparam int FLUSH_MARGIN = 8;
  localparam int PATTERN_MARGIN = 64;

  logic             clk_trig = 1'b0;
  logic             clk_cfg = 1'b0;
  logic             scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int longest;
  int failures;
  bit pattern [CHAINS][MAX_SHIFTS];
  bit loaded [CHAINS][MAX_SHIFTS];
  bit observed [CHAINS][MAX_SHIFTS];

  // Both clocks at 40 ns, in phase
  always #HALF_PERIOD_NS clk_trig = ~clk_trig;
  always #HALF_PERIOD_NS clk_cfg = ~clk_cfg;

  // Shift mode with the resets released and every functional input low
  macroom_ecf dut (
    .clk_trig(clk_trig),
    .clk_cfg(clk_cfg),
    .rst_trig_n(1'b1),
    .rst_cfg_n(1'b1),
    .strip_u_valid(1'b0),
    .strip_u_start(1'b0),
    .strip_u_energy(52'd0),
    .strip_v_valid(1'b0),
    .strip_v_start(1'b0),
    .strip_v_energy(52'd0),
    .strip_w_valid(1'b0),
    .strip_w_start(1'b0),
    .strip_w_energy(52'd0),
    .cluster_valid(),
    .cluster_last(),
    .cluster_word(),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(16'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(),
    .cfg_error(),
    .cfg_rdata(),
    .scan_en(scan_en),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_en(1'b0),
    .bist_men(6'd0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr(9'd0),
    .bist_din(64'd0),
    .bist_bm(64'd0),
    .bist_dout()
  );

  // Fill each chain's pattern: a marker 1, then pseudo-random bits
  task automatic make_pattern(input int salt);
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 ^ (32'(chain) * 32'h9e37_79b9) ^ 32'(salt);
      pattern[chain][1] = 1'b1;
      for (int shift = 2; shift < MAX_SHIFTS; shift++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][shift] = state[0];
      end
    end
  endtask

  // Apply bit k before shift edge k and record scan_out after it. Entry 0
  // holds scan_out before the first edge, and the task starts and ends at a
  // falling edge.
  task automatic shift(input int count, input bit with_pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain][0] = scan_out[chain];
    end
    for (int shift = 1; shift <= count; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = with_pattern ? pattern[chain][shift] : 1'b0;
      end
      @(posedge clk_trig);
      @(negedge clk_trig);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[chain];
      end
    end
  endtask

  // Compare scan_out with the pattern from shift L on, L being the chain's length
  function automatic int pattern_errors(input int chain, input int count);
    int errors = 0;
    for (int shift = length[chain]; shift <= count; shift++) begin
      if (observed[chain][shift] != pattern[chain][shift - length[chain] + 1]) begin
        errors++;
      end
    end
    return errors;
  endfunction

  function automatic void check(input bit ok, input string message);
    if (ok) begin
      $display("PASS %s", message);
    end else begin
      $display("FAIL %s", message);
      failures++;
    end
  endfunction

  initial begin
    int count;
    int first_one;
    int errors;
    int changed;
    failures = 0;
    $timeformat(-9, 1, " ns", 0);

    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan_shift: no length for chain %0d (+length%0d=N)", chain, chain);
        $display("SCAN SHIFT FAIL");
        $fatal(1, "chain lengths missing");
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (longest + PATTERN_MARGIN >= MAX_SHIFTS) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "chains longer than %0d shifts", MAX_SHIFTS - PATTERN_MARGIN);
    end
    count = longest + PATTERN_MARGIN;
    $display("scan_shift: %0d chains, the longest has %0d flops", CHAINS, longest);

    // Flush zeros through every chain
    @(negedge clk_trig);
    shift(longest + FLUSH_MARGIN, 1'b0);
    $display("scan_shift: flushed %0d zeros at %0t", longest + FLUSH_MARGIN, $time);

    // Shift the marker and pattern, which must come out after exactly L shifts
    make_pattern(1);
    shift(count, 1'b1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_one = 0;
      for (int shift = count; shift >= 1; shift--) begin
        if (observed[chain][shift]) begin
          first_one = shift;
        end
      end
      errors = pattern_errors(chain, count);
      check(first_one == length[chain] && errors == 0,
            $sformatf("chain %0d: %0d flops, marker out after %0d shifts, %0d of %0d pattern bits wrong",
                      chain, length[chain], first_one, errors, count - length[chain] + 1));
    end

    // Keep the loaded state, flop k holding pattern bit count - k + 1
    loaded = pattern;

    // Capture once, then unload while loading a second pattern
    scan_en = 1'b0;
    @(posedge clk_trig);
    @(negedge clk_trig);
    scan_en = 1'b1;
    $display("scan_shift: captured at %0t", $time);
    make_pattern(2);
    shift(count, 1'b1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      changed = 0;
      for (int flop = 1; flop <= length[chain]; flop++) begin
        if (observed[chain][length[chain] - flop] != loaded[chain][count - flop + 1]) begin
          changed++;
        end
      end
      errors = pattern_errors(chain, count);
      check(changed > 0 && errors == 0,
            $sformatf("chain %0d: capture changed %0d of %0d flops, %0d of %0d pattern bits wrong after it",
                      chain, changed, length[chain], errors, count - length[chain] + 1));
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end else begin
      $display("scan_shift: %0d checks failed", failures);
      $display("SCAN SHIFT FAIL");
      $fatal(1, "scan shift failed");
    end
  end

endmodule
