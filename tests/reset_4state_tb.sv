// Reset from an unknown state

`timescale 1ns/1ps

package reset_probe_pkg;

  localparam int MAX_REPORTED = 20;

  event sample;
  int   samples = 0;
  int   clock_probes = 0;
  int   macro_probes = 0;
  int   selected_samples = 0;
  int   failures = 0;

  function automatic void fail(string message);
    if (failures < MAX_REPORTED)
      $display("FAIL %s at %0t", message, $time);
    failures++;
  endfunction

endpackage

// Clock of one flop, or the output of one clock gate
module flop_clock_probe (
  input logic clock
);

  initial reset_probe_pkg::clock_probes++;

  always @(reset_probe_pkg::sample) begin
    if ($isunknown(clock))
      reset_probe_pkg::fail($sformatf("%m: clock %b", clock));
  end

endmodule

// Clocks, enables and strobes of one SRAM macro. A BIST strobe counts only
// while the select is not 0, since the macro ignores it otherwise.
module macro_pin_probe (
  input logic clock,
  input logic bist_clock,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_select,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);

  initial reset_probe_pkg::macro_probes++;

  always @(reset_probe_pkg::sample) begin
    if (bist_select === 1'b1)
      reset_probe_pkg::selected_samples++;
    if ($isunknown({clock, bist_clock, men, wen, ren, bist_select}))
      reset_probe_pkg::fail($sformatf("%m: A_CLK %b A_BIST_CLK %b A_MEN %b A_WEN %b A_REN %b A_BIST_EN %b",
                                      clock, bist_clock, men, wen, ren, bist_select));
    if (bist_select !== 1'b0 && $isunknown({bist_men, bist_wen, bist_ren}))
      reset_probe_pkg::fail($sformatf("%m: A_BIST_EN %b with A_BIST_MEN %b A_BIST_WEN %b A_BIST_REN %b",
                                      bist_select, bist_men, bist_wen, bist_ren));
  end

endmodule

bind RM_IHPSG13_1P_64x64_c2_bm_bist macro_pin_probe u_pin_probe (
  .clock(A_CLK), .bist_clock(A_BIST_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN),
  .bist_select(A_BIST_EN), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN)
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist macro_pin_probe u_pin_probe (
  .clock(A_CLK), .bist_clock(A_BIST_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN),
  .bist_select(A_BIST_EN), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN)
);

// The netlist's flop cells get their probes from a generated file
`ifndef NETLIST
bind clock_gate flop_clock_probe u_clock_probe (.clock(gated_clk));
`endif

module reset_4state_tb;

  localparam realtime TRIG_HALF_PERIOD = 4ns;
  localparam realtime CFG_HALF_PERIOD = 20ns;
  localparam realtime TRIG_RESET_LENGTH = 120ns;
  localparam realtime CFG_RESET_LENGTH = 80ns;
  localparam realtime RESET_START = 1ns;
  localparam realtime PROBE_DELAY = 2ns;
  localparam int TRIG_CYCLES_CHECKED = 300;
  localparam int ACK_TIMEOUT_CYCLES = 40;
  localparam int BIST_SESSION_CYCLES = 12;
  localparam int MACROS = 6;
  localparam int MACRO_PINS = 9;
  localparam logic [31:0] ID_VALUE = 32'h4D45_4346;
`ifdef NETLIST
  localparam string CLOCKS_PROBED = "flop clocks";
`else
  localparam string CLOCKS_PROBED = "clock gate outputs";
`endif

  logic        clk_trig = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_trig_n = 1'bx;
  logic        rst_cfg_n = 1'bx;
  logic        cfg_req = 1'b0;
  logic [15:0] cfg_addr = 16'h0000;
  logic        bist_en = 1'b0;
  logic        cluster_valid;
  logic        cluster_last;
  logic [63:0] cluster_word;
  logic        cfg_ack;
  logic        cfg_error;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;
  logic [63:0] bist_dout;

  logic trig_checking = 1'b0;
  logic cfg_checking = 1'b0;
  int   trig_samples = 0;
  int   cfg_samples = 0;
  int   failures = 0;
  int   expected_flops = 0;

  always #(TRIG_HALF_PERIOD) clk_trig = ~clk_trig;
  always #(CFG_HALF_PERIOD) clk_cfg = ~clk_cfg;

  // Functional mode with every other input idle
  macroom_ecf dut (
    .clk_trig(clk_trig),
    .clk_cfg(clk_cfg),
    .rst_trig_n(rst_trig_n),
    .rst_cfg_n(rst_cfg_n),
    .strip_u_valid(1'b0),
    .strip_u_start(1'b0),
    .strip_u_energy(52'd0),
    .strip_v_valid(1'b0),
    .strip_v_start(1'b0),
    .strip_v_energy(52'd0),
    .strip_w_valid(1'b0),
    .strip_w_start(1'b0),
    .strip_w_energy(52'd0),
    .cluster_valid(cluster_valid),
    .cluster_last(cluster_last),
    .cluster_word(cluster_word),
    .cfg_req(cfg_req),
    .cfg_write(1'b0),
    .cfg_addr(cfg_addr),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_error(cfg_error),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .bist_en(bist_en),
    .bist_men(6'd0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr(9'd0),
    .bist_din(64'd0),
    .bist_bm(64'd0),
    .bist_dout(bist_dout)
  );

  function automatic void fail(input string message);
    if (failures < 20) begin
      $display("FAIL %s at %0t", message, $time);
    end
    failures++;
  endfunction

  // Probe every flop clock and macro pin in both phases of clk_trig, which
  // covers both phases of clk_cfg too. A gate with an unknown enable gives
  // an unknown clock only while its input clock is high.
  always @(clk_trig) begin
    if (trig_checking) begin
      #(PROBE_DELAY);
      reset_probe_pkg::samples++;
      -> reset_probe_pkg::sample;
    end
  end

  // Sample the clk_trig outputs at each falling edge after the release
  always @(negedge clk_trig) begin
    if (trig_checking) begin
      trig_samples++;
      if ($isunknown({cluster_valid, cluster_last})) begin
        fail($sformatf("cluster_valid %b, cluster_last %b", cluster_valid, cluster_last));
      end
      if (bist_dout !== 64'd0) begin
        fail($sformatf("bist_dout %h is not its reset value 0", bist_dout));
      end
    end
  end

  // Sample the clk_cfg outputs at each falling edge after the release
  always @(negedge clk_cfg) begin
    if (cfg_checking) begin
      cfg_samples++;
      if ($isunknown({cfg_ack, cfg_error})) begin
        fail($sformatf("cfg_ack %b, cfg_error %b", cfg_ack, cfg_error));
      end
    end
  end

  initial begin
    int waited;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("flops=%d", expected_flops));

    // Start from unknown state and reset pins, before the first clock edge
    #(RESET_START);
    $display("reset_4state: before reset cluster_valid %b cluster_last %b cfg_ack %b cfg_error %b bist_dout[3:0] %b",
             cluster_valid, cluster_last, cfg_ack, cfg_error, bist_dout[3:0]);

    // Apply both resets at their minimum lengths
    rst_trig_n = 1'b0;
    rst_cfg_n = 1'b0;
    $display("reset_4state: both resets asserted at %0t", $time);
    #(CFG_RESET_LENGTH);
    rst_cfg_n = 1'b1;
    cfg_checking = 1'b1;
    $display("reset_4state: rst_cfg_n released at %0t", $time);
    #(TRIG_RESET_LENGTH - CFG_RESET_LENGTH);
    rst_trig_n = 1'b1;
    trig_checking = 1'b1;
    $display("reset_4state: rst_trig_n released at %0t", $time);

    // Read the ID register once the port has left reset
    repeat (4) @(posedge clk_cfg);
    #1ns;
    cfg_addr = 16'h0000;
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT_CYCLES) begin
      @(posedge clk_cfg);
      #1ns;
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack within %0d clk_cfg cycles of the ID read", ACK_TIMEOUT_CYCLES));
    end else if (cfg_error !== 1'b0 || cfg_rdata !== ID_VALUE) begin
      fail($sformatf("ID read gave error %b, data %h", cfg_error, cfg_rdata));
    end else begin
      $display("reset_4state: ID %h read after %0d clk_cfg cycles", cfg_rdata, waited);
    end
    cfg_req = 1'b0;

    // Put the macros on their BIST pins for a short session with every
    // strobe low, so that the BIST strobes are probed while selected
    repeat (4) @(posedge clk_trig);
    #1ns;
    bist_en = 1'b1;
    $display("reset_4state: BIST session of %0d clk_trig cycles from %0t", BIST_SESSION_CYCLES, $time);
    repeat (BIST_SESSION_CYCLES) @(posedge clk_trig);
    #1ns;
    bist_en = 1'b0;

    // Keep sampling for the rest of the run
    while (trig_samples < TRIG_CYCLES_CHECKED) begin
      @(posedge clk_trig);
    end
    $display("reset_4state: %0d clk_trig and %0d clk_cfg samples after the release", trig_samples, cfg_samples);
    $display("reset_4state: after reset cluster_valid %b cluster_last %b cfg_ack %b cfg_error %b bist_dout %h",
             cluster_valid, cluster_last, cfg_ack, cfg_error, bist_dout);

    // Every probe must have bound, or the run checked less than it says
    $display("reset_4state: %0d %s and %0d macro pins of %0d macros probed %0d times, %0d unknown",
             reset_probe_pkg::clock_probes, CLOCKS_PROBED, reset_probe_pkg::macro_probes * MACRO_PINS,
             reset_probe_pkg::macro_probes, reset_probe_pkg::samples, reset_probe_pkg::failures);
    $display("reset_4state: BIST strobes probed in %0d macro samples with the select high",
             reset_probe_pkg::selected_samples);
    if (reset_probe_pkg::macro_probes != MACROS) begin
      fail($sformatf("%0d macros probed, not %0d", reset_probe_pkg::macro_probes, MACROS));
    end
    if (reset_probe_pkg::clock_probes == 0) begin
      fail($sformatf("no %s probed", CLOCKS_PROBED));
    end
    if (expected_flops != 0 && reset_probe_pkg::clock_probes != expected_flops) begin
      fail($sformatf("%0d flop clocks probed, not the netlist's %0d", reset_probe_pkg::clock_probes, expected_flops));
    end
    if (reset_probe_pkg::samples == 0) begin
      fail("no probe samples");
    end
    if (reset_probe_pkg::selected_samples == 0) begin
      fail("the BIST session never selected the macros");
    end
    failures += reset_probe_pkg::failures;

    if (failures == 0) begin
      $display("RESET 4STATE PASS");
      $finish;
    end else begin
      $display("reset_4state: %0d failed samples", failures);
      $display("RESET 4STATE FAIL");
      $error("unknown values after reset");
      $finish;
    end
  end

endmodule
