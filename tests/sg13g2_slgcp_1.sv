// Scan clock gate cell

// Liberty describes this cell only as an integrated clock gate, so the models
// read from it leave it out. This one has the function of the kit's Verilog
// model. A latch that is open while CLK is low holds GATE or SCE, and GCLK is
// CLK and the latched enable.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
