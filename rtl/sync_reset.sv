// Synchronously asserted reset for SRAM pin flops

module sync_reset (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out
);

  logic stage1;

  // No asynchronous reset here: the output changes only at a clock edge,
  // so a reset never moves an SRAM pin inside the macro's hold window.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_in_n;
    rst_out <= stage1;
  end

endmodule
