// Triplet array

module triplet_array
  import macroom_pkg::*;
(
  input  logic                                                   clk,
  input  logic                                                   rst_n,
  input  logic                                                   scan_en,

  // Peak lists of one window, index 0 the most energetic
  input  logic                                                   in_valid,
  input  logic [TAG_W-1:0]                                       in_tag,
  input  logic [VIEWS-1:0][PEAKS_PER_VIEW-1:0]                   peak_valid,
  input  logic [VIEWS-1:0][PEAKS_PER_VIEW-1:0][ENERGY_W-1:0]     peak_energy,
  input  logic [VIEWS-1:0][PEAKS_PER_VIEW-1:0][CENTROID_W-1:0]   peak_centroid,

  // Centroid sum window
  input  logic [9:0]                                             sum_target,
  input  logic [9:0]                                             sum_tolerance,

  // Triplet tests, two cycles after in_valid
  output logic                                                   out_valid,
  output logic [TAG_W-1:0]                                       out_tag,
  output logic [TRIPLETS-1:0]                                    triplet_valid,

  // Captured peak lists, from the cycle after in_valid until the next window
  output logic [VIEWS-1:0][PEAKS_PER_VIEW-1:0][ENERGY_W-1:0]     energy,
  output logic [VIEWS-1:0][PEAKS_PER_VIEW-1:0][CENTROID_W-1:0]   centroid,

  output logic                                                   busy
);

  localparam int P = PEAKS_PER_VIEW;
  localparam int BOUND_W = 12;

  logic [VIEWS-1:0][P-1:0]                 peak_valid_q;
  logic [VIEWS-1:0][P-1:0][ENERGY_W-1:0]   peak_energy_q;
  logic [VIEWS-1:0][P-1:0][CENTROID_W-1:0] peak_centroid_q;
  logic [TAG_W-1:0]                        tag_q;
  logic                                    capture_valid_q;
  logic                                    out_valid_q;
  logic [TRIPLETS-1:0]                     triplet_valid_q;

  // Capture the peak lists
  logic clk_lists;

  clock_gate u_gate_lists (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(clk_lists)
  );

  always_ff @(posedge clk_lists) begin
    peak_valid_q <= peak_valid;
    peak_energy_q <= peak_energy;
    peak_centroid_q <= peak_centroid;
    tag_q <= in_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= in_valid;
      out_valid_q <= capture_valid_q;
    end
  end

  // Compute the bounds of the centroid sum
  logic signed [BOUND_W-1:0] bound_low;
  logic signed [BOUND_W-1:0] bound_high;

  assign bound_low = $signed({2'b00, sum_target}) - $signed({2'b00, sum_tolerance});
  assign bound_high = $signed({2'b00, sum_target}) + $signed({2'b00, sum_tolerance});

  // Clamp the bounds that each U peak leaves for the V and W centroid sum.
  // A lower bound of 2^10 admits no pair, and a negative upper bound closes the U peak.
  logic [P-1:0]                  u_open;
  logic [P-1:0][CENTROID_W+1:0]  u_low;
  logic [P-1:0][CENTROID_W:0]    u_high;

  always_comb begin
    for (int iu = 0; iu < P; iu++) begin
      logic signed [BOUND_W-1:0] low;
      logic signed [BOUND_W-1:0] high;

      low = bound_low - $signed({3'b000, peak_centroid_q[0][iu]});
      high = bound_high - $signed({3'b000, peak_centroid_q[0][iu]});
      u_open[iu] = peak_valid_q[0][iu] & ~high[BOUND_W-1];
      if (low[BOUND_W-1]) begin
        u_low[iu] = '0;
      end else if (low[BOUND_W-2]) begin
        u_low[iu] = {1'b1, (CENTROID_W+1)'(0)};
      end else begin
        u_low[iu] = low[CENTROID_W+1:0];
      end
      if (high[BOUND_W-2]) begin
        u_high[iu] = '1;
      end else begin
        u_high[iu] = high[CENTROID_W:0];
      end
    end
  end

  // Test the V and W centroid sum of every triplet against its U peak's bounds
  logic [TRIPLETS-1:0] triplet_test;

  always_comb begin
    for (int iv = 0; iv < P; iv++) begin
      for (int iw = 0; iw < P; iw++) begin
        logic [CENTROID_W:0] pair_sum;
        logic                pair_open;

        pair_sum = peak_centroid_q[1][iv] + peak_centroid_q[2][iw];
        pair_open = peak_valid_q[1][iv] & peak_valid_q[2][iw];
        for (int iu = 0; iu < P; iu++) begin
          triplet_test[iu * P * P + iv * P + iw] = u_open[iu]
                                                 & pair_open
                                                 & ({1'b0, pair_sum} >= u_low[iu])
                                                 & (pair_sum <= u_high[iu]);
        end
      end
    end
  end

  // Register the tests once on the new lists. The lists, S and T then hold
  // until the selector has made its last pass, since S and T change only
  // while the block is idle.
  logic clk_tests;

  clock_gate u_gate_tests (
    .clk(clk),
    .enable(capture_valid_q),
    .test_enable(scan_en),
    .gated_clk(clk_tests)
  );

  always_ff @(posedge clk_tests) begin
    triplet_valid_q <= triplet_test;
  end

  assign out_valid = out_valid_q;
  assign out_tag = tag_q;
  assign triplet_valid = triplet_valid_q;
  assign energy = peak_energy_q;
  assign centroid = peak_centroid_q;
  assign busy = in_valid | capture_valid_q;

endmodule
