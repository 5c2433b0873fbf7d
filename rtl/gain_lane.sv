// Strip gain multiplier

module gain_lane
  import macroom_pkg::*;
(
  input  logic                clk,
  input  logic [RAW_W-1:0]    raw,
  input  logic [GAIN_W-1:0]   gain,
  input  logic                read,
  output logic [ENERGY_W-1:0] energy
);

  localparam int FRACTION_W = 12;
  localparam int PRODUCT_W = RAW_W + GAIN_W;
  localparam int WHOLE_W = PRODUCT_W - FRACTION_W;

  logic [PRODUCT_W-1:0] product;
  logic [WHOLE_W-1:0]   whole;
  logic                 gained;
  logic [ENERGY_W-1:0]  saturated;

  // Multiply and drop the fraction bits
  assign product = raw * gain;

  always_ff @(posedge clk) begin
    whole <= WHOLE_W'(product >> FRACTION_W);
    gained <= read;
  end

  // Saturate to the energy width
  assign saturated = (|whole[WHOLE_W-1:ENERGY_W]) ? '1 : whole[ENERGY_W-1:0];

  // Force a skipped read's energy to zero. Its product met an older or
  // unknown capture word, and the gate sits after the product register to
  // stay off the multiplier path.
  assign energy = gained ? saturated : '0;

endmodule
