// Peak centroid divider

module centroid_divider
  import macroom_pkg::*;
#(
  parameter int MOMENT_W = 26,
  parameter int DIVISOR_W = 22,
  localparam int BEAT_W = $clog2(BEATS)
) (
  input  logic                  clk,
  input  logic                  scan_en,

  // Operands, read only in the load cycle, and the three step cycles
  input  logic                  load,
  input  logic                  step,
  input  logic [MOMENT_W-1:0]   moment,
  input  logic [DIVISOR_W-1:0]  divisor,
  input  logic [BEAT_W-1:0]     beat,

  // Result, valid in the cycle after the last step
  output logic [DIVISOR_W-1:0]  held_divisor,
  output logic [CENTROID_W-1:0] centroid
);

  localparam int QUOTIENT_W = CENTROID_W;
  localparam int CYCLES = 3;
  localparam int STEPS = QUOTIENT_W / CYCLES;
  localparam int LATER_W = QUOTIENT_W - STEPS;
  localparam int FRACTION_W = 3;

  logic [DIVISOR_W-1:0]  remainder;
  logic [LATER_W-1:0]    later_bits;
  logic [QUOTIENT_W-1:0] quotient;
  logic [BEAT_W-1:0]     held_beat;

  logic [STEPS-1:0]      bits_in;
  logic [DIVISOR_W-1:0]  partial [STEPS+1];
  logic [DIVISOR_W:0]    shifted [STEPS];
  logic [DIVISOR_W:0]    difference [STEPS];
  logic [STEPS-1:0]      quotient_low;
  logic                  inexact;
  logic [CENTROID_W-1:0] reference;
  logic                  clk_held;
  logic                  clk_step;

  // Run the restoring steps of this cycle on 8 * moment, whose last
  // three bits are zero
  assign bits_in = later_bits[LATER_W-1 -: STEPS];

  always_comb begin
    partial[0] = remainder;
    for (int s = 0; s < STEPS; s++) begin
      shifted[s] = {partial[s], bits_in[STEPS-1-s]};
      difference[s] = shifted[s] - {1'b0, held_divisor};
      quotient_low[STEPS-1-s] = ~difference[s][DIVISOR_W];
      partial[s+1] = difference[s][DIVISOR_W] ? shifted[s][DIVISOR_W-1:0] : difference[s][DIVISOR_W-1:0];
    end
  end

  // Hold the divisor and beat from one load to the next
  clock_gate u_gate_held (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(clk_held)
  );

  always_ff @(posedge clk_held) begin
    held_divisor <= divisor;
    held_beat <= beat;
  end

  // Take the moment in the load cycle and step in the three after it.
  // The quotient also shifts at the load, which is harmless because the
  // three steps replace all of its bits.
  clock_gate u_gate_step (
    .clk(clk),
    .enable(load | step),
    .test_enable(scan_en),
    .gated_clk(clk_step)
  );

  always_ff @(posedge clk_step) begin
    quotient <= {quotient[QUOTIENT_W-STEPS-1:0], quotient_low};
    if (load) begin
      remainder <= DIVISOR_W'(moment[MOMENT_W-1:QUOTIENT_W-FRACTION_W]);
      later_bits <= moment[LATER_W-1:0];
    end else begin
      remainder <= partial[STEPS];
      later_bits <= later_bits << STEPS;
    end
  end

  // Subtract the quotient, rounded up, from the reference point in eighth
  // strips. The moments are taken about the last strip of the closing
  // beat, so the centroid is 8 * (4 * beat + 3) + 4 minus the quotient.
  // The quotient and the remainder hold from the last step to the next
  // load, but the centroid is read only in the cycle after the last step.
  // A zero divisor of an empty entry sets every quotient bit and leaves a
  // zero remainder.
  assign reference = CENTROID_W'(8 * (LANES * held_beat + LANES - 1) + 4);
  assign inexact = |remainder;
  assign centroid = reference - quotient - CENTROID_W'(inexact);

endmodule
