// Reset from an unknown state

`timescale 1ns/1ps

module reset_4state_tb;

  localparam realtime TRIG_HALF_PERIOD = 4ns;
  localparam realtime CFG_HALF_PERIOD = 20ns;
  localparam realtime TRIG_RESET_LENGTH = 120ns;
  localparam realtime CFG_RESET_LENGTH = 80ns;
  localparam realtime RESET_START = 1ns;
  localparam int TRIG_CYCLES_CHECKED = 300;
  localparam int ACK_TIMEOUT_CYCLES = 40;
  localparam logic [31:0] ID_VALUE = 32'h4D45_4346;

  logic        clk_trig = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_trig_n = 1'bx;
  logic        rst_cfg_n = 1'bx;
  logic        cfg_req = 1'b0;
  logic [15:0] cfg_addr = 16'h0000;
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
    .bist_en(1'b0),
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

    // Keep sampling for the rest of the run
    while (trig_samples < TRIG_CYCLES_CHECKED) begin
      @(posedge clk_trig);
    end
    $display("reset_4state: %0d clk_trig and %0d clk_cfg samples after the release", trig_samples, cfg_samples);
    $display("reset_4state: after reset cluster_valid %b cluster_last %b cfg_ack %b cfg_error %b bist_dout %h",
             cluster_valid, cluster_last, cfg_ack, cfg_error, bist_dout);
    if (failures == 0) begin
      $display("RESET 4STATE PASS");
      $finish;
    end else begin
      $display("reset_4state: %0d failed samples", failures);
      $display("RESET 4STATE FAIL");
      $error("outputs unknown after reset");
      $finish;
    end
  end

endmodule
