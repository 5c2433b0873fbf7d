// Attenuation table SRAM

module atten_ram #(
  parameter int ADDR_W = 9,
  parameter int DATA_W = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_sync,
  input  logic                  scan_en,

  // Data-path read
  input  logic                  dp_read,
  input  logic [ADDR_W-1:0]     dp_addr,

  // Configuration access. The write data and mask reach the macro without
  // pin flops and must stay stable from cfg_en until the cycle after the
  // macro samples them.
  input  logic                  cfg_en,
  input  logic                  cfg_write,
  input  logic [ADDR_W-1:0]     cfg_addr,
  input  logic [DATA_W-1:0]     cfg_wdata,
  input  logic [DATA_W-1:0]     cfg_bm,

  // BIST pins, registered at the north edge
  input  logic                  bist_en,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [ADDR_W-1:0]     bist_addr,
  input  logic [DATA_W-1:0]     bist_din,
  input  logic [DATA_W-1:0]     bist_bm,

  // Read data, three cycles after the request
  output logic [DATA_W-1:0]     rdata
);

  logic              pin_men;
  logic              pin_wen;
  logic              pin_ren;
  logic [ADDR_W-1:0] pin_addr;
  logic [DATA_W-1:0] macro_dout;

  // Drive the functional pins from flops without asynchronous reset.
  // The synchronous reset clears only the enables, at a clock edge.
  always_ff @(posedge clk) begin
    if (rst_sync) begin
      pin_men <= 1'b0;
      pin_wen <= 1'b0;
      pin_ren <= 1'b0;
    end else if (dp_read) begin
      pin_men <= 1'b1;
      pin_wen <= 1'b0;
      pin_ren <= 1'b1;
      pin_addr <= dp_addr;
    end else if (cfg_en) begin
      pin_men <= 1'b1;
      pin_wen <= cfg_write;
      pin_ren <= ~cfg_write;
      pin_addr <= cfg_addr;
    end else begin
      pin_men <= 1'b0;
      pin_wen <= 1'b0;
      pin_ren <= 1'b0;
    end
  end

  // Note a read on either side of the macro, so that the capture register
  // loads in the cycle after it. Table read-back and BIST reads use the same
  // register as the data path.
  logic capture_q;
  logic clk_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= pin_ren | (bist_men & bist_ren);
    end
  end

  clock_gate u_gate_read_data (
    .clk(clk),
    .enable(capture_q),
    .test_enable(scan_en),
    .gated_clk(clk_read_data)
  );

  // Capture with no logic ahead of the flop
  always_ff @(posedge clk_read_data) begin
    rdata <= macro_dout;
  end

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(pin_men),
    .A_WEN(pin_wen),
    .A_REN(pin_ren),
    .A_ADDR(pin_addr),
    .A_DIN(cfg_wdata),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(cfg_bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

endmodule
