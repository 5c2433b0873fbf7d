// SRAM BIST port

module bist_if
  import macroom_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_sync,
  input  logic                      scan_en,

  // A table access is sampled by the macros at the end of this cycle
  input  logic                      table_sample,

  // North-edge ports
  input  logic                      bist_en,
  input  logic [2*VIEWS-1:0]        bist_men,
  input  logic                      bist_wen,
  input  logic                      bist_ren,
  input  logic [8:0]                bist_addr,
  input  logic [63:0]               bist_din,
  input  logic [63:0]               bist_bm,
  output logic [63:0]               bist_dout,

  // Macro BIST pins (bist_active is A_BIST_EN of every macro)
  output logic                      bist_active,
  output logic [2*VIEWS-1:0]        ram_bist_men,
  output logic                      ram_bist_wen,
  output logic                      ram_bist_ren,
  output logic [8:0]                ram_bist_addr,
  output logic [63:0]               ram_bist_din,
  output logic [63:0]               ram_bist_bm,

  // Capture registers of the wrappers
  input  logic [VIEWS-1:0][63:0]    gain_rdata,
  input  logic [VIEWS-1:0][31:0]    atten_rdata
);

  localparam int MEMORIES = 2 * VIEWS;

  logic [MEMORIES-1:0] read_first;
  logic [MEMORIES-1:0] select_macro;
  logic [MEMORIES-1:0] select_capture;
  logic [63:0]         read_word;

  // No asynchronous reset on the pin flops, so that a reset never moves a
  // macro pin inside its hold window. The enables clear at a clock edge.
  // The select does not rise at the edge where a macro samples a table
  // access: the SRAM datasheet allows no access in the cycle before a change
  // of the select, so the rise waits one cycle.
  // A reset clears the strobes at its first edge of rst_sync and the select
  // at its second, so that an access taken at the edge before the reset
  // reaches the macros with the select still steady, and the select falls
  // with the strobes already low.
  logic reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= rst_sync;
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      if (reset_seen) begin
        bist_active <= 1'b0;
      end
      ram_bist_men <= '0;
      ram_bist_wen <= 1'b0;
      ram_bist_ren <= 1'b0;
    end else begin
      bist_active <= bist_en && (bist_active || !table_sample);
      ram_bist_men <= bist_men;
      ram_bist_wen <= bist_wen;
      ram_bist_ren <= bist_ren;
    end
  end

  // Register address and data while a session is open. The gate opens on the
  // port as well as on the select, so that these load at the edge where the
  // select rises and again at the edge where it falls.
  logic pins_load;
  logic clk_pins;

  assign pins_load = bist_en | bist_active;

  clock_gate u_gate_pins (
    .clk(clk),
    .enable(pins_load),
    .test_enable(scan_en),
    .gated_clk(clk_pins)
  );

  always_ff @(posedge clk_pins) begin
    ram_bist_addr <= bist_addr;
    ram_bist_din <= bist_din;
    ram_bist_bm <= bist_bm;
  end

  // Pick the lowest-numbered memory of a read
  assign read_first = (bist_active && ram_bist_ren) ? (ram_bist_men & ~(ram_bist_men - 1'b1)) : '0;

  // Follow the read to the capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_macro <= '0;
      select_capture <= '0;
    end else begin
      select_macro <= read_first;
      select_capture <= select_macro;
    end
  end

  always_comb begin
    read_word = '0;
    for (int view = 0; view < VIEWS; view++) begin
      if (select_capture[view]) begin
        read_word = read_word | gain_rdata[view];
      end
      if (select_capture[VIEWS + view]) begin
        read_word = read_word | {32'b0, atten_rdata[view]};
      end
    end
  end

  // Hold the last word read
  logic output_load;
  logic clk_output;

  assign output_load = |select_capture;

  clock_gate u_gate_output (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(clk_output)
  );

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= '0;
    end else begin
      bist_dout <= read_word;
    end
  end

endmodule
