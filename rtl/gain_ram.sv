// Gain table SRAM

module gain_ram #(
  parameter int ADDR_W = 6,
  parameter int DATA_W = 64
) (
  input  logic                  clk,
  input  logic                  rst_sync,

  // Data-path read, made only where the beat has a nonzero strip
  input  logic                  dp_read,
  input  logic                  dp_needed,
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
  // A skipped read keeps the data path's place ahead of a table access and
  // still loads the address, so only the enables change.
  always_ff @(posedge clk) begin
    if (rst_sync) begin
      pin_men <= 1'b0;
      pin_wen <= 1'b0;
      pin_ren <= 1'b0;
    end else if (dp_read) begin
      pin_men <= dp_needed;
      pin_wen <= 1'b0;
      pin_ren <= dp_needed;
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

  // Capture every cycle with no logic ahead of the flop
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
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
