// Lockstep comparison with an earlier release

`timescale 1ns / 1ps

// The earlier release's renamed top and its name in messages
`ifndef REFERENCE_TOP
`define REFERENCE_TOP r22_macroom_ecf
`endif
`ifndef REFERENCE_NAME
`define REFERENCE_NAME "release 2.2"
`endif

module lockstep_tb;

  localparam int MAX_REPORTED = 10;
  localparam int MAX_MISMATCHES = 200;
  localparam realtime TRIG_PERIOD = 8.0;
  localparam realtime CFG_PERIOD = 40.0;
  localparam realtime SAMPLE_LEAD = 0.1;
  localparam realtime TRIG_DRIVE = 1.0;
  localparam int TRIG_RESET_MIN_NS = 120;
  localparam int CFG_RESET_MIN_NS = 80;

  // Register map
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] THRESHOLD_U = 16'h0003;
  localparam logic [15:0] SUM_TARGET = 16'h0006;
  localparam logic [15:0] SUM_TOLERANCE = 16'h0007;

  // Inputs shared by both versions
  logic        clk_trig = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_trig_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        strip_u_valid = 1'b0;
  logic        strip_u_start = 1'b0;
  logic [51:0] strip_u_energy = '0;
  logic        strip_v_valid = 1'b0;
  logic        strip_v_start = 1'b0;
  logic [51:0] strip_v_energy = '0;
  logic        strip_w_valid = 1'b0;
  logic        strip_w_start = 1'b0;
  logic [51:0] strip_w_energy = '0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic        bist_en = 1'b0;
  logic [5:0]  bist_men = '0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;

  // Outputs of this RTL
  logic        new_cluster_valid;
  logic        new_cluster_last;
  logic [63:0] new_cluster_word;
  logic        new_cfg_ack;
  logic        new_cfg_error;
  logic [31:0] new_cfg_rdata;
  logic [7:0]  new_scan_out;
  logic [63:0] new_bist_dout;

  // Outputs of the earlier release
  logic        ref_cluster_valid;
  logic        ref_cluster_last;
  logic [63:0] ref_cluster_word;
  logic        ref_cfg_ack;
  logic        ref_cfg_error;
  logic [31:0] ref_cfg_rdata;
  logic [7:0]  ref_scan_out;
  logic [63:0] ref_bist_dout;

  macroom_ecf dut (
    .clk_trig(clk_trig),
    .clk_cfg(clk_cfg),
    .rst_trig_n(rst_trig_n),
    .rst_cfg_n(rst_cfg_n),
    .strip_u_valid(strip_u_valid),
    .strip_u_start(strip_u_start),
    .strip_u_energy(strip_u_energy),
    .strip_v_valid(strip_v_valid),
    .strip_v_start(strip_v_start),
    .strip_v_energy(strip_v_energy),
    .strip_w_valid(strip_w_valid),
    .strip_w_start(strip_w_start),
    .strip_w_energy(strip_w_energy),
    .cluster_valid(new_cluster_valid),
    .cluster_last(new_cluster_last),
    .cluster_word(new_cluster_word),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(new_cfg_ack),
    .cfg_error(new_cfg_error),
    .cfg_rdata(new_cfg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(new_scan_out),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_dout(new_bist_dout)
  );

  `REFERENCE_TOP reference (
    .clk_trig(clk_trig),
    .clk_cfg(clk_cfg),
    .rst_trig_n(rst_trig_n),
    .rst_cfg_n(rst_cfg_n),
    .strip_u_valid(strip_u_valid),
    .strip_u_start(strip_u_start),
    .strip_u_energy(strip_u_energy),
    .strip_v_valid(strip_v_valid),
    .strip_v_start(strip_v_start),
    .strip_v_energy(strip_v_energy),
    .strip_w_valid(strip_w_valid),
    .strip_w_start(strip_w_start),
    .strip_w_energy(strip_w_energy),
    .cluster_valid(ref_cluster_valid),
    .cluster_last(ref_cluster_last),
    .cluster_word(ref_cluster_word),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(ref_cfg_ack),
    .cfg_error(ref_cfg_error),
    .cfg_rdata(ref_cfg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(ref_scan_out),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_dout(ref_bist_dout)
  );

  // Random numbers, reproducible from +seed

  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random32();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Enable and strobe pins of the six macros in both versions, gain U, V
  // and W first, then attenuation U, V and W

  localparam int MEMORIES = 6;

  function automatic string memory_name(int memory);
    return {memory < 3 ? "gain " : "attenuation ", (memory % 3 == 0) ? "U" : (memory % 3 == 1) ? "V" : "W"};
  endfunction

  typedef struct packed {
    logic clock;
    logic bist_clock;
    logic men;
    logic wen;
    logic ren;
    logic bist_select;
    logic bist_men;
    logic bist_wen;
    logic bist_ren;
  } macro_pins_t;

  macro_pins_t new_pins [MEMORIES];
  macro_pins_t ref_pins [MEMORIES];

  `define MACRO_PINS(macro) '{macro.A_CLK, macro.A_BIST_CLK, macro.A_MEN, macro.A_WEN, macro.A_REN, \
                               macro.A_BIST_EN, macro.A_BIST_MEN, macro.A_BIST_WEN, macro.A_BIST_REN}

  for (genvar view = 0; view < 3; view++) begin : g_pins
    assign new_pins[view] = `MACRO_PINS(dut.g_view[view].u_gain_ram.u_macro);
    assign ref_pins[view] = `MACRO_PINS(reference.g_view[view].u_gain_ram.u_macro);
    assign new_pins[3 + view] = `MACRO_PINS(dut.g_atten[view].u_atten_ram.u_macro);
    assign ref_pins[3 + view] = `MACRO_PINS(reference.g_atten[view].u_atten_ram.u_macro);
  end

  `undef MACRO_PINS

  // Port comparison

  bit checking = 1'b0;
  longint compared = 0;
  longint mismatches = 0;
  string first_mismatch = "";
  bit stop_early = 1'b0;

  function automatic void report_mismatch(string text);
    mismatches++;
    if (first_mismatch == "")
      first_mismatch = text;
    if (mismatches <= MAX_REPORTED)
      $display("lockstep: MISMATCH at %s", text);
    if (mismatches >= MAX_MISMATCHES)
      stop_early = 1'b1;
  endfunction

  function automatic void check_port(string edge_name, string port, logic [63:0] new_value, logic [63:0] ref_value);
    if (new_value !== ref_value)
      report_mismatch($sformatf("%0.1f ns, before the %s, %s: this RTL %h, %s %h",
                                $realtime, edge_name, port, new_value, `REFERENCE_NAME, ref_value));
  endfunction

  // Macro accesses, compared at every rising edge once the first reset is
  // over. The macros sample their pins at that edge, and an access is an
  // enable with a strobe on the pins that the select picks.

  typedef struct packed {
    logic read;
    logic write;
    logic bist_read;
    logic bist_write;
  } access_t;

  bit checking_enables = 1'b0;
  longint enable_samples = 0;
  longint enable_mismatches = 0;
  longint reference_reads [MEMORIES];
  longint skipped_reads [MEMORIES];
  longint last_reference_read [MEMORIES];
  longint reference_bist_reads = 0;
  longint reference_bist_writes = 0;
  longint skipped_bist_reads = 0;
  longint reference_gain_read_cycle = -1000;
  longint sessions_over_windows = 0;
  logic   last_reference_select = 1'b0;
  longint late_select_falls = 0;

  // Count the rising clk_trig edges since rst_trig_n fell
  int trig_reset_edges = 0;

  always @(posedge clk_trig) begin
    if (rst_trig_n === 1'b0)
      trig_reset_edges++;
    else
      trig_reset_edges = 0;
  end

  function automatic access_t accesses(macro_pins_t pins);
    access_t access;
    access.read = pins.bist_select === 1'b0 && pins.men === 1'b1 && pins.ren === 1'b1;
    access.write = pins.bist_select === 1'b0 && pins.men === 1'b1 && pins.wen === 1'b1;
    access.bist_read = pins.bist_select === 1'b1 && pins.bist_men === 1'b1 && pins.bist_ren === 1'b1;
    access.bist_write = pins.bist_select === 1'b1 && pins.bist_men === 1'b1 && pins.bist_wen === 1'b1;
    return access;
  endfunction

  function automatic void enable_mismatch(int memory, string text);
    enable_mismatches++;
    report_mismatch($sformatf("%0.1f ns, before the clk_trig rise, %s macro: %s", $realtime, memory_name(memory), text));
  endfunction

  function automatic void compare_enables();
    access_t made;
    access_t expected;
    enable_samples++;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      made = accesses(new_pins[memory]);
      expected = accesses(ref_pins[memory]);

      // The skipped reads rest on the macro clocks staying ungated
      if (new_pins[memory].clock !== clk_trig || new_pins[memory].bist_clock !== clk_trig)
        enable_mismatch(memory, $sformatf("clock pins A_CLK %b, A_BIST_CLK %b, clk_trig %b",
                                          new_pins[memory].clock, new_pins[memory].bist_clock, clk_trig));

      // This RTL clears the select at the fourth edge of a clk_trig reset,
      // one edge after the strobes, where the earlier releases cleared both
      // at the third. Allow that one edge and nothing else.
      if (new_pins[memory].bist_select === 1'b1 && ref_pins[memory].bist_select === 1'b0
          && rst_trig_n === 1'b0 && trig_reset_edges == 3) begin
        if (memory == 0)
          late_select_falls++;
      end else if (new_pins[memory].bist_select !== ref_pins[memory].bist_select) begin
        enable_mismatch(memory, $sformatf("A_BIST_EN %b, %s %b", new_pins[memory].bist_select,
                                          `REFERENCE_NAME, ref_pins[memory].bist_select));
      end

      // Any access that the earlier release did not make
      if (made.read && !expected.read)
        enable_mismatch(memory, $sformatf("read by this RTL (A_MEN %b, A_REN %b), not by %s, cycle %0d after its last read",
                                          new_pins[memory].men, new_pins[memory].ren, `REFERENCE_NAME,
                                          enable_samples - last_reference_read[memory]));
      if (made.write && !expected.write)
        enable_mismatch(memory, $sformatf("written by this RTL (A_MEN %b, A_WEN %b), not by %s",
                                          new_pins[memory].men, new_pins[memory].wen, `REFERENCE_NAME));
      if (made.bist_read && !expected.bist_read)
        enable_mismatch(memory, $sformatf("BIST read by this RTL, not by %s", `REFERENCE_NAME));
      if (made.bist_write && !expected.bist_write)
        enable_mismatch(memory, $sformatf("BIST write by this RTL, not by %s", `REFERENCE_NAME));

      // Accesses left out. Only a functional read may be.
      if (expected.read) begin
        reference_reads[memory]++;
        last_reference_read[memory] = enable_samples;
        if (!made.read)
          skipped_reads[memory]++;
      end
      if (expected.write && !made.write)
        enable_mismatch(memory, $sformatf("written by %s, not by this RTL", `REFERENCE_NAME));
      if (expected.bist_read) begin
        reference_bist_reads++;
        if (!made.bist_read) begin
          skipped_bist_reads++;
          enable_mismatch(memory, $sformatf("BIST read by %s, not by this RTL", `REFERENCE_NAME));
        end
      end
      if (expected.bist_write) begin
        reference_bist_writes++;
        if (!made.bist_write)
          enable_mismatch(memory, $sformatf("BIST write by %s, not by this RTL", `REFERENCE_NAME));
      end
    end

    // Count the sessions that began while the earlier release still read
    // gains for a window
    for (int view = 0; view < 3; view++) begin
      if (accesses(ref_pins[view]).read)
        reference_gain_read_cycle = enable_samples;
    end
    if (ref_pins[0].bist_select === 1'b1 && last_reference_select !== 1'b1
        && enable_samples - reference_gain_read_cycle <= 10)
      sessions_over_windows++;
    last_reference_select = ref_pins[0].bist_select;
  endfunction

  function automatic void compare(string edge_name);
    if (checking_enables && edge_name == "clk_trig rise")
      compare_enables();
    if (!checking)
      return;
    compared++;
    check_port(edge_name, "cluster_valid", 64'(new_cluster_valid), 64'(ref_cluster_valid));
    check_port(edge_name, "cluster_last", 64'(new_cluster_last), 64'(ref_cluster_last));
    check_port(edge_name, "cluster_word", new_cluster_word, ref_cluster_word);
    check_port(edge_name, "cfg_ack", 64'(new_cfg_ack), 64'(ref_cfg_ack));
    check_port(edge_name, "cfg_error", 64'(new_cfg_error), 64'(ref_cfg_error));
    check_port(edge_name, "cfg_rdata", 64'(new_cfg_rdata), 64'(ref_cfg_rdata));
    check_port(edge_name, "scan_out", 64'(new_scan_out), 64'(ref_scan_out));
    check_port(edge_name, "bist_dout", new_bist_dout, ref_bist_dout);
  endfunction

  // Table memories of both versions. Both start with the same contents,
  // since the tables are undefined after power-up and a difference there
  // says nothing about the RTL.

  function automatic logic [63:0] random_gain_word();
    logic [63:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      case (random_range(0, 19))
        0, 1: word[16*lane +: 16] = 16'h0000;
        2, 3, 4: word[16*lane +: 16] = 16'(random32());
        5, 6: word[16*lane +: 16] = 16'(random_range(16'h4000, 16'hFFFF));
        default: word[16*lane +: 16] = 16'(random_range(16'h0C00, 16'h1400));
      endcase
    end
    return word;
  endfunction

  function automatic logic [31:0] random_atten_word();
    logic [15:0] factor;
    logic [15:0] slope;

    // A factor of an odd multiple of 0x2000 with no slope puts the product
    // of every odd energy exactly halfway between two results
    if (chance(15))
      return {16'h2000 * 16'(2 * random_range(0, 3) + 1), 16'h0000};

    case (random_range(0, 9))
      0: factor = 16'hFFFF;
      1: factor = 16'(random32());
      2: factor = 16'h0000;
      default: factor = 16'(random_range(16'h3000, 16'h5000));
    endcase
    case (random_range(0, 9))
      0: slope = 16'(random32());
      1: slope = 16'h0000;
      default: slope = 16'(random_range(-512, 512));
    endcase
    return {factor, slope};
  endfunction

  for (genvar view = 0; view < 3; view++) begin : g_tables
    task automatic fill();
      logic [63:0] gain;
      logic [31:0] atten;
      for (int word = 0; word < 64; word++) begin
        gain = random_gain_word();
        dut.g_view[view].u_gain_ram.u_macro.u_model.memory[word] = gain;
        reference.g_view[view].u_gain_ram.u_macro.u_model.memory[word] = gain;
      end
      for (int word = 0; word < 512; word++) begin
        atten = random_atten_word();
        dut.g_atten[view].u_atten_ram.u_macro.u_model.memory[word] = atten;
        reference.g_atten[view].u_atten_ram.u_macro.u_model.memory[word] = atten;
      end
    endtask

    function automatic int differences();
      int count = 0;
      for (int word = 0; word < 64; word++) begin
        if (dut.g_view[view].u_gain_ram.u_macro.u_model.memory[word]
            !== reference.g_view[view].u_gain_ram.u_macro.u_model.memory[word]) begin
          if (count == 0)
            $display("lockstep: gain table %0d word %0d differs: this RTL %h, %s %h", view, word,
                     dut.g_view[view].u_gain_ram.u_macro.u_model.memory[word], `REFERENCE_NAME,
                     reference.g_view[view].u_gain_ram.u_macro.u_model.memory[word]);
          count++;
        end
      end
      for (int word = 0; word < 512; word++) begin
        if (dut.g_atten[view].u_atten_ram.u_macro.u_model.memory[word]
            !== reference.g_atten[view].u_atten_ram.u_macro.u_model.memory[word]) begin
          if (count == 0)
            $display("lockstep: attenuation table %0d word %0d differs: this RTL %h, %s %h", view, word,
                     dut.g_atten[view].u_atten_ram.u_macro.u_model.memory[word], `REFERENCE_NAME,
                     reference.g_atten[view].u_atten_ram.u_macro.u_model.memory[word]);
          count++;
        end
      end
      return count;
    endfunction
  end

  // Traffic counters, from this RTL's ports

  longint trig_cycles = 0;
  longint windows_sent = 0;
  longint windows_kept = 0;
  longint present_words = 0;
  longint shared_words = 0;
  longint saturated_words = 0;
  longint small_words = 0;
  longint requests = 0;
  longint refused = 0;
  longint table_accesses = 0;
  longint table_writes = 0;
  longint table_reads = 0;
  longint refused_table_accesses = 0;
  longint status_reads = 0;
  longint bist_sessions = 0;
  longint bist_accesses = 0;
  longint held_accesses = 0;
  longint trig_resets = 0;
  longint cfg_resets = 0;
  longint joint_resets = 0;

  always @(posedge clk_trig) begin
    trig_cycles++;
    if (new_cluster_valid === 1'b1 && new_cluster_last === 1'b1)
      windows_kept++;
    if (new_cluster_valid === 1'b1 && new_cluster_word[63] === 1'b1) begin
      present_words++;
      if (new_cluster_word[6:4] != 3'b000)
        shared_words++;
      if (new_cluster_word[35:18] == 18'd196605)
        saturated_words++;
      if (new_cluster_word[35:18] < 18'd4096)
        small_words++;
    end
  end

  // Clocks, with a comparison just before every edge of either clock. The
  // inputs never change at these times, and no two edges meet because
  // clk_cfg edges fall on a quarter nanosecond.

  task automatic run_trig_clock();
    forever begin
      #(TRIG_PERIOD / 2.0 - SAMPLE_LEAD);
      compare(clk_trig ? "clk_trig fall" : "clk_trig rise");
      #(SAMPLE_LEAD);
      clk_trig = ~clk_trig;
    end
  endtask

  task automatic run_cfg_clock(realtime phase);
    #(phase);
    forever begin
      #(CFG_PERIOD / 2.0 - SAMPLE_LEAD);
      compare(clk_cfg ? "clk_cfg fall" : "clk_cfg rise");
      #(SAMPLE_LEAD);
      clk_cfg = ~clk_cfg;
    end
  endtask

  // Strip windows

  logic [2:0][35:0][12:0] raw;

  // Fill one view with peaks of random shape, or with noise
  function automatic void shape_view(int view);
    int peaks;
    int first;
    int width;
    int height;
    for (int strip = 0; strip < 36; strip++)
      raw[view][strip] = '0;
    case (random_range(0, 9))
      0: begin
        for (int strip = 0; strip < 36; strip++)
          raw[view][strip] = chance(50) ? 13'(random32()) : 13'd0;
      end
      1: begin
        for (int strip = 0; strip < 36; strip++)
          raw[view][strip] = chance(70) ? 13'h1FFF : 13'(random_range(0, 8191));
      end
      2: ;
      default: begin
        peaks = random_range(1, 6);
        for (int peak = 0; peak < peaks; peak++) begin
          first = random_range(0, 35);
          width = random_range(1, 6);
          height = chance(20) ? 8191 : random_range(1, 4000);
          for (int strip = first; strip < first + width && strip < 36; strip++) begin
            case (random_range(0, 3))
              0: raw[view][strip] = 13'(height);
              1: raw[view][strip] = 13'(height / (1 + strip - first));
              default: raw[view][strip] = 13'(random_range(1, height));
            endcase
          end
        end
      end
    endcase
  endfunction

  task automatic drive_beat(int beat, logic [2:0] valid, logic [2:0] start);
    {strip_w_valid, strip_v_valid, strip_u_valid} = valid;
    {strip_w_start, strip_v_start, strip_u_start} = start;
    for (int lane = 0; lane < 4; lane++) begin
      strip_u_energy[13*lane +: 13] = raw[0][4*beat + lane];
      strip_v_energy[13*lane +: 13] = raw[1][4*beat + lane];
      strip_w_energy[13*lane +: 13] = raw[2][4*beat + lane];
    end
  endtask

  task automatic trig_next();
    @(posedge clk_trig);
    #(TRIG_DRIVE);
  endtask

  task automatic idle_beat();
    drive_beat(0, 3'b000, 3'b000);
    for (int lane = 0; lane < 4; lane++) begin
      strip_u_energy[13*lane +: 13] = 13'(random32());
      strip_v_energy[13*lane +: 13] = 13'(random32());
      strip_w_energy[13*lane +: 13] = 13'(random32());
    end
  endtask

  // Send one window, now and then with a premature start, a view
  // disagreement, a gap or a stray beat
  task automatic send_window();
    int fault;
    int fault_beat;
    int view;
    logic [2:0] valid;
    logic [2:0] start;
    for (view = 0; view < 3; view++)
      shape_view(view);
    windows_sent++;
    fault = chance(20) ? random_range(1, 5) : 0;
    fault_beat = random_range(fault == 2 ? 0 : 1, 8);
    for (int beat = 0; beat < 9; beat++) begin
      valid = 3'b111;
      start = (beat == 0) ? 3'b111 : 3'b000;
      if (beat == fault_beat) begin
        case (fault)
          1: begin
            // Premature start, which begins the next window here
            if (beat > 0)
              return;
          end
          2: begin
            view = random_range(0, 2);
            start[view] = ~start[view];
          end
          3: valid[random_range(0, 2)] = 1'b0;
          4: begin
            idle_beat();
            repeat (random_range(1, 3)) trig_next();
          end
          default: ;
        endcase
      end
      drive_beat(beat, valid, start);
      trig_next();
    end
    if (fault == 5) begin
      drive_beat(random_range(0, 8), 3'b111, 3'b000);
      trig_next();
    end
  endtask

  task automatic run_strips();
    forever begin
      if (chance(85)) begin
        send_window();
      end else begin
        idle_beat();
        repeat (random_range(1, 40)) trig_next();
      end
    end
  endtask

  // BIST port. Strobes and enables stay low next to each change of bist_en
  // and in the first two cycles after a rise, unless +loose_bist is given.

  bit loose_bist = 1'b0;

  task automatic bist_strobes(bit active);
    bist_men = active ? 6'(random32()) : 6'b0;
    bist_wen = active ? random32() % 2 : 1'b0;
    bist_ren = active ? random32() % 2 : 1'b0;
    bist_addr = 9'(random32());
    bist_din = {random32(), random32()};
    bist_bm = chance(50) ? '1 : {random32(), random32()};

    // Keep the strobes low in the cycle that ends at the second edge of a
    // clk_trig reset. The earlier releases drop the select at the edge where
    // the macros sample that access, which spoils it, and this RTL does not.
    if (rst_trig_n === 1'b0 && trig_reset_edges == 1) begin
      if (bist_en && (bist_wen || bist_ren) && bist_men != 0)
        held_accesses++;
      bist_men = '0;
      bist_wen = 1'b0;
      bist_ren = 1'b0;
    end
    if (active && (bist_wen || bist_ren) && bist_men != 0)
      bist_accesses++;
  endtask

  task automatic run_bist();
    int length;
    forever begin
      bist_strobes(loose_bist && chance(30));
      repeat (random_range(200, 6000)) begin
        trig_next();
        if (loose_bist)
          bist_strobes(chance(5));
      end
      bist_sessions++;
      bist_en = 1'b1;
      bist_strobes(loose_bist && chance(30));
      length = (loose_bist && chance(20)) ? 1 : random_range(2, 300);
      for (int cycle = 1; cycle < length; cycle++) begin
        trig_next();
        bist_strobes(loose_bist || (cycle >= 3 && cycle < length - 1 && chance(70)));
      end
      trig_next();
      bist_en = 1'b0;
      bist_strobes(loose_bist && chance(30));
      trig_next();
    end
  endtask

  // Register port master, on the falling edge of clk_cfg. A clk_trig reset
  // clears the thresholds, S and T, so the master loads them again after one.

  bit reconfigure = 1'b1;

  task automatic cfg_next();
    @(negedge clk_cfg);
  endtask

  task automatic transfer(logic write, logic [15:0] address, logic [31:0] data, output logic [31:0] value,
                          output logic error);
    int waited;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    cfg_next();
    while (new_cfg_ack !== 1'b1 && waited < 2000) begin
      // Change the request under the handshake now and then
      if (chance(1))
        cfg_wdata = random32();
      if (chance(1))
        cfg_addr = 16'(random32());
      cfg_next();
      waited++;
    end
    value = new_cfg_rdata;
    error = new_cfg_error;
    requests++;
    if (new_cfg_ack === 1'b1 && error)
      refused++;
    if (new_cfg_ack === 1'b1 && !error && address[15:12] != 4'h0) begin
      table_accesses++;
      if (write)
        table_writes++;
      else
        table_reads++;
    end
    if (new_cfg_ack === 1'b1 && error && table_address(address))
      refused_table_accesses++;
    if (new_cfg_ack === 1'b1 && !error && !write && address == STATUS)
      status_reads++;
    if (new_cfg_ack !== 1'b1)
      $display("lockstep: %0.1f ns, no cfg_ack after %0d clk_cfg cycles", $realtime, waited);
    repeat (random_range(0, 2)) cfg_next();
    cfg_req = 1'b0;

    // Raise the next request before the acknowledge falls now and then
    if (chance(95)) begin
      waited = 0;
      while (new_cfg_ack === 1'b1 && waited < 2000) begin
        cfg_next();
        waited++;
      end
    end
    repeat (random_range(0, 3)) cfg_next();
  endtask

  function automatic bit table_address(logic [15:0] address);
    if (address[15:10] == 6'b000100 && address[9:8] != 2'd3 && !address[7])
      return 1'b1;
    return address[15:11] == 5'b00100 && address[10:9] != 2'd3;
  endfunction

  function automatic logic [15:0] random_address();
    case (random_range(0, 19))
      0, 1, 2, 3, 4, 5: return 16'(random_range(0, 10));
      6: return 16'(random_range(11, 16'h0FFF));
      7, 8, 9, 10, 11: return 16'h1000 + 16'h0100 * random_range(0, 2) + 16'(random_range(0, 127));
      12: return 16'h1000 + 16'h0100 * random_range(0, 3) + 16'(random_range(0, 255));
      13, 14, 15, 16, 17: return 16'h2000 + 16'h0200 * random_range(0, 2) + 16'(random_range(0, 511));
      18: return 16'h2600 + 16'(random_range(0, 16'h01FF));
      default: return 16'(random32());
    endcase
  endfunction

  function automatic logic [31:0] random_data(logic [15:0] address);
    if (address == CONTROL)
      return chance(20) ? 32'h3 : (chance(70) ? 32'h1 : 32'h0);
    if (address >= THRESHOLD_U && address < SUM_TARGET)
      return chance(30) ? 32'(random_range(0, 2000)) : random32();
    if (address == SUM_TARGET)
      return 32'(random_range(0, 900));
    if (address == SUM_TOLERANCE)
      return chance(50) ? 32'h3FF : 32'(random_range(0, 1023));
    if (address[15:12] == 4'h1)
      return address[0] ? random_gain_word() >> 32 : 32'(random_gain_word());
    if (address[15:12] == 4'h2)
      return random_atten_word();
    return random32();
  endfunction

  task automatic random_access();
    logic [15:0] address;
    logic [31:0] value;
    logic error;
    address = random_address();
    transfer(chance(60), address, random_data(address), value, error);
  endtask

  // Disable, wait for idle, then load registers and tables
  task automatic configure();
    logic [31:0] value;
    logic error;
    transfer(1'b1, CONTROL, chance(30) ? 32'h2 : 32'h0, value, error);
    for (int poll = 0; poll < 40; poll++) begin
      transfer(1'b0, STATUS, '0, value, error);
      if (value[0])
        break;
    end
    for (int view = 0; view < 3; view++) begin
      if (chance(70))
        transfer(1'b1, THRESHOLD_U + 16'(view), random_data(THRESHOLD_U), value, error);
    end
    transfer(1'b1, SUM_TARGET, random_data(SUM_TARGET), value, error);
    transfer(1'b1, SUM_TOLERANCE, random_data(SUM_TOLERANCE), value, error);
    repeat (random_range(2, 30)) random_access();
    transfer(1'b1, CONTROL, 32'h1, value, error);
  endtask

  task automatic run_register_port();
    forever begin
      if (reconfigure || chance(20)) begin
        reconfigure = 1'b0;
        configure();
      end else begin
        repeat (random_range(5, 40)) begin
          random_access();
          repeat (random_range(0, 20)) cfg_next();
        end
      end
    end
  endtask

  // Resets of either domain or both, at random times, each at least its
  // minimum length and often exactly that

  function automatic int reset_length(int minimum);
    return chance(40) ? minimum : minimum + random_range(0, 4 * minimum);
  endfunction

  bit traffic = 1'b0;

  task automatic run_resets();
    int trig_length;
    int cfg_length;
    int offset;

    // Let every reset synchronizer fill with ones from its random start
    // state before the first reset, so that every asynchronous reset net
    // falls. A net that starts low never falls, and the simulator then
    // clears its flops only at their first clock edge, which a gated clock
    // may never give.
    repeat (2) @(posedge clk_cfg);
    #(0.5);
    rst_trig_n = 1'b0;
    rst_cfg_n = 1'b0;
    checking = 1'b1;

    repeat (3) @(posedge clk_trig);
    #(0.5);
    for (int view = 0; view < 3; view++) begin
      case (view)
        0: g_tables[0].fill();
        1: g_tables[1].fill();
        default: g_tables[2].fill();
      endcase
    end
    #(reset_length(TRIG_RESET_MIN_NS));
    rst_trig_n = 1'b1;
    rst_cfg_n = 1'b1;
    traffic = 1'b1;
    checking_enables = 1'b1;

    forever begin
      #(random_range(5000, 40000));
      trig_length = reset_length(TRIG_RESET_MIN_NS);
      cfg_length = reset_length(CFG_RESET_MIN_NS);
      case (random_range(0, 2))
        0: begin
          trig_resets++;
          rst_trig_n = 1'b0;
          #(trig_length);
          rst_trig_n = 1'b1;
        end
        1: begin
          cfg_resets++;
          rst_cfg_n = 1'b0;
          #(cfg_length);
          rst_cfg_n = 1'b1;
        end
        default: begin
          joint_resets++;
          offset = random_range(0, 100);
          if (chance(50)) begin
            rst_trig_n = 1'b0;
            #(offset);
            rst_cfg_n = 1'b0;
            if (offset + cfg_length < trig_length) begin
              #(cfg_length);
              rst_cfg_n = 1'b1;
              #(trig_length - offset - cfg_length);
              rst_trig_n = 1'b1;
            end else begin
              #(trig_length - offset > 0 ? trig_length - offset : 0);
              rst_trig_n = 1'b1;
              #(offset + cfg_length - trig_length);
              rst_cfg_n = 1'b1;
            end
          end else begin
            rst_cfg_n = 1'b0;
            #(offset);
            rst_trig_n = 1'b0;
            #(trig_length);
            rst_trig_n = 1'b1;
            #(random_range(0, 100) + (cfg_length > offset + trig_length ? cfg_length - offset - trig_length : 0));
            rst_cfg_n = 1'b1;
          end
        end
      endcase
      reconfigure = 1'b1;
    end
  endtask

  // Run, report progress and give the verdict

  longint cycles = 60000;
  longint progress = 0;
  int seed = 1;

  initial begin
    realtime cfg_phase;
    string rules;
    int table_differences;
    string missing;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    if (!$value$plusargs("progress=%d", progress))
      progress = cycles / 10;
    loose_bist = $test$plusargs("loose_bist");
    random_state = 32'h9E3779B9 ^ 32'(seed);
    repeat (8) void'(random32());

    // Put clk_cfg edges on a quarter nanosecond, clear of clk_trig edges
    cfg_phase = random_range(0, 79) * 0.5 + 0.25;
    rules = loose_bist ? ", BIST rules not kept" : "";
    $display("lockstep: seed %0d, %0d clk_trig cycles, clk_cfg phase %0.2f ns%s", seed, cycles, cfg_phase, rules);

    fork
      run_trig_clock();
      run_cfg_clock(cfg_phase);
      run_resets();
      begin
        wait (traffic);
        trig_next();
        fork
          run_strips();
          run_bist();
        join_none
      end
      begin
        wait (traffic);
        cfg_next();
        run_register_port();
      end
    join_none

    for (longint cycle = 1; cycle <= cycles && !stop_early; cycle++) begin
      @(posedge clk_trig);
      if (progress > 0 && cycle % progress == 0)
        $display("lockstep: cycle %0d, %0d windows sent, %0d kept, %0d present words, %0d requests (%0d refused, %0d table), %0d BIST accesses, resets %0d/%0d/%0d, %0d mismatches",
                 cycle, windows_sent, windows_kept, present_words, requests,
                 refused, table_accesses, bist_accesses, trig_resets, cfg_resets, joint_resets, mismatches);
    end
    #(1.0);

    table_differences = g_tables[0].differences() + g_tables[1].differences() + g_tables[2].differences();
    $display("lockstep: %0d comparisons, %0d port mismatches, %0d table words differ", compared,
             mismatches - enable_mismatches, table_differences);
    $display("lockstep: %0d windows sent, %0d kept, %0d present words, %0d with a shared flag, %0d with all three energies saturated, %0d with an energy sum below 4096",
             windows_sent, windows_kept, present_words, shared_words, saturated_words, small_words);
    $display("lockstep: %0d requests, %0d refused, %0d table accesses (%0d writes, %0d reads), %0d table accesses refused, %0d STATUS reads",
             requests, refused, table_accesses, table_writes, table_reads, refused_table_accesses, status_reads);
    $display("lockstep: %0d BIST sessions, %0d begun over windows, %0d BIST accesses, %0d BIST writes and %0d BIST reads at the macros of %s, %0d accesses held back at the second edge of a clk_trig reset",
             bist_sessions, sessions_over_windows, bist_accesses, reference_bist_writes, reference_bist_reads,
             `REFERENCE_NAME, held_accesses);
    $display("lockstep: %0d macro enable comparisons, %0d enable mismatches, %0d selects cleared one edge later in a clk_trig reset",
             enable_samples, enable_mismatches, late_select_falls);
    $display("lockstep: functional reads by %s: gain %0d/%0d/%0d, attenuation %0d/%0d/%0d (U/V/W)", `REFERENCE_NAME,
             reference_reads[0], reference_reads[1], reference_reads[2],
             reference_reads[3], reference_reads[4], reference_reads[5]);
    $display("lockstep: skipped reads: gain %0d/%0d/%0d, attenuation %0d/%0d/%0d (U/V/W), BIST %0d",
             skipped_reads[0], skipped_reads[1], skipped_reads[2],
             skipped_reads[3], skipped_reads[4], skipped_reads[5], skipped_bist_reads);
    $display("lockstep: %0d clk_trig resets, %0d clk_cfg resets, %0d of both", trig_resets, cfg_resets, joint_resets);

    // A run that never reached a part of the traffic proves nothing about it
    missing = "";
    if (present_words == 0) missing = {missing, " cluster words"};
    if (shared_words == 0) missing = {missing, " shared peaks"};
    if (table_writes == 0) missing = {missing, " table writes"};
    if (table_reads == 0) missing = {missing, " table reads"};
    if (refused_table_accesses == 0) missing = {missing, " refused table accesses"};
    if (status_reads == 0) missing = {missing, " STATUS reads"};
    if (reference_bist_writes == 0) missing = {missing, " BIST writes"};
    if (reference_bist_reads == 0) missing = {missing, " BIST reads"};
    if (sessions_over_windows == 0) missing = {missing, " BIST sessions over windows"};
    if (enable_samples == 0) missing = {missing, " macro enable comparisons"};
    if (trig_resets + joint_resets == 0) missing = {missing, " clk_trig resets"};
    if (cfg_resets + joint_resets == 0) missing = {missing, " clk_cfg resets"};

    if (mismatches == 0 && table_differences == 0 && missing == "") begin
      $display("LOCKSTEP PASS");
      $finish;
    end else begin
      if (first_mismatch != "")
        $display("lockstep: first mismatch at %s", first_mismatch);
      if (missing != "")
        $display("lockstep: the traffic reached no%s", missing);
      $display("LOCKSTEP FAIL");
      $fatal(1, "lockstep comparison failed");
    end
  end

endmodule
