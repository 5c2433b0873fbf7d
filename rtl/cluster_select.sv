// Cluster selector

module cluster_select
  import macroom_pkg::*;
(
  input  logic                                                   clk,
  input  logic                                                   rst_n,
  input  logic                                                   scan_en,

  // Triplet tests and the held peak lists
  input  logic                                                   in_valid,
  input  logic [TAG_W-1:0]                                       in_tag,
  input  logic [TRIPLETS-1:0]                                    triplet_valid,
  input  logic [VIEWS-1:0][PEAKS_PER_VIEW-1:0][ENERGY_W-1:0]     energy,
  input  logic [VIEWS-1:0][PEAKS_PER_VIEW-1:0][CENTROID_W-1:0]   centroid,

  // Winners two cycles apart, slot 0 first, held until the next winner
  output logic                                                   out_valid,
  output logic [TAG_W-1:0]                                       out_tag,
  output logic [1:0]                                             out_slot,
  output logic                                                   out_present,
  output logic [VIEWS-1:0][PEAK_INDEX_W-1:0]                     out_index,
  output logic [VIEWS-1:0][ENERGY_W-1:0]                         out_energy,
  output logic [VIEWS-1:0][CENTROID_W-1:0]                       out_centroid,

  output logic                                                   busy
);

  localparam int P = PEAKS_PER_VIEW;
  localparam int PASS_CYCLES = 2 * SLOTS;
  localparam int PAIR_W = ENERGY_W + 1;

  // Track the passes. An odd phase is the second cycle of a pass.
  logic [PASS_CYCLES-1:1] phase_q;
  logic [TAG_W-1:0]       tag_q;
  logic                   second_half;
  logic                   last_pass;
  logic [1:0]             pass_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else begin
      phase_q <= {phase_q[PASS_CYCLES-2:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      tag_q <= in_tag;
    end
  end

  always_comb begin
    second_half = 1'b0;
    pass_number = '0;
    for (int pass = 0; pass < SLOTS; pass++) begin
      second_half = second_half | phase_q[2 * pass + 1];
      if (phase_q[2 * pass + 1]) begin
        pass_number = 2'(pass);
      end
    end
  end

  assign last_pass = phase_q[PASS_CYCLES-1];

  // Mask the triplets taken by earlier passes
  logic [TRIPLETS-1:0] taken_q;
  logic [TRIPLETS-1:0] available;

  assign available = triplet_valid & ~taken_q;

  // Add the energies of every V and W peak pair
  logic [P-1:0][P-1:0][PAIR_W-1:0] pair_energy;

  always_comb begin
    for (int iv = 0; iv < P; iv++) begin
      for (int iw = 0; iw < P; iw++) begin
        pair_energy[iv][iw] = PAIR_W'(energy[1][iv]) + PAIR_W'(energy[2][iw]);
      end
    end
  end

  // Find the best W peak of every U and V pair, then the best pair of every U peak.
  // The lists are sorted by falling energy, so the lowest free W index of a pair
  // has the largest sum and wins a tie by the lower triplet index.
  logic [P-1:0]                                 candidate_present [P];
  logic [P-1:0][PAIR_W-1:0]                     candidate_sum     [P];
  logic [P-1:0][PEAK_INDEX_W-1:0]               candidate_w       [P];
  logic [P-1:0]                                 group_present;
  logic [P-1:0][PAIR_W-1:0]                     group_sum;
  logic [P-1:0][PEAK_INDEX_W-1:0]               group_v;
  logic [P-1:0][PEAK_INDEX_W-1:0]               group_w;

  always_comb begin
    for (int iu = 0; iu < P; iu++) begin
      for (int iv = 0; iv < P; iv++) begin
        logic found;
        logic first;

        found = 1'b0;
        candidate_sum[iu][iv] = '0;
        candidate_w[iu][iv] = '0;
        for (int iw = 0; iw < P; iw++) begin
          first = available[iu * P * P + iv * P + iw] & ~found;
          candidate_sum[iu][iv] = candidate_sum[iu][iv] | ({PAIR_W{first}} & pair_energy[iv][iw]);
          candidate_w[iu][iv] = candidate_w[iu][iv] | ({PEAK_INDEX_W{first}} & PEAK_INDEX_W'(iw));
          found = found | available[iu * P * P + iv * P + iw];
        end
        candidate_present[iu][iv] = found;
      end
    end
  end

  always_comb begin
    for (int iu = 0; iu < P; iu++) begin
      logic [P-1:0][P-1:0] ahead;
      logic [P-1:0]        wins;

      // Compare every pair once. The lower V index wins a tie.
      ahead = '0;
      for (int first = 0; first < P; first++) begin
        for (int second = first + 1; second < P; second++) begin
          ahead[first][second] = {candidate_present[iu][first], candidate_sum[iu][first]}
                                 >= {candidate_present[iu][second], candidate_sum[iu][second]};
        end
      end
      for (int iv = 0; iv < P; iv++) begin
        wins[iv] = 1'b1;
        for (int other = 0; other < P; other++) begin
          if (other < iv) begin
            wins[iv] = wins[iv] & ~ahead[other][iv];
          end else if (other > iv) begin
            wins[iv] = wins[iv] & ahead[iv][other];
          end
        end
      end

      group_present[iu] = 1'b0;
      group_sum[iu] = '0;
      group_v[iu] = '0;
      group_w[iu] = '0;
      for (int iv = 0; iv < P; iv++) begin
        group_present[iu] = group_present[iu] | (wins[iv] & candidate_present[iu][iv]);
        group_sum[iu] = group_sum[iu] | ({PAIR_W{wins[iv]}} & candidate_sum[iu][iv]);
        group_v[iu] = group_v[iu] | ({PEAK_INDEX_W{wins[iv]}} & PEAK_INDEX_W'(iv));
        group_w[iu] = group_w[iu] | ({PEAK_INDEX_W{wins[iv]}} & candidate_w[iu][iv]);
      end
    end
  end

  // Register the best pair of every U peak in the first cycle of each pass.
  // The second cycle reads it, and no other cycle does.
  logic [P-1:0]                   group_present_q;
  logic [P-1:0][PAIR_W-1:0]       group_sum_q;
  logic [P-1:0][PEAK_INDEX_W-1:0] group_v_q;
  logic [P-1:0][PEAK_INDEX_W-1:0] group_w_q;
  logic                           first_half;
  logic                           clk_groups;

  always_comb begin
    first_half = in_valid;
    for (int pass = 1; pass < SLOTS; pass++) begin
      first_half = first_half | phase_q[2 * pass];
    end
  end

  clock_gate u_gate_groups (
    .clk(clk),
    .enable(first_half),
    .test_enable(scan_en),
    .gated_clk(clk_groups)
  );

  always_ff @(posedge clk_groups) begin
    group_present_q <= group_present;
    group_sum_q <= group_sum;
    group_v_q <= group_v;
    group_w_q <= group_w;
  end

  // Add the U energy and pick the best U peak
  logic [P-1:0][KEY_W-1:0] full_sum;
  logic [P-1:0][P-1:0]     ahead;
  logic [P-1:0]            winner_u;

  always_comb begin
    for (int iu = 0; iu < P; iu++) begin
      full_sum[iu] = KEY_W'(energy[0][iu]) + KEY_W'(group_sum_q[iu]);
    end
    ahead = '0;
    for (int first = 0; first < P; first++) begin
      for (int second = first + 1; second < P; second++) begin
        ahead[first][second] = {group_present_q[first], full_sum[first]}
                               >= {group_present_q[second], full_sum[second]};
      end
    end
    for (int iu = 0; iu < P; iu++) begin
      winner_u[iu] = 1'b1;
      for (int other = 0; other < P; other++) begin
        if (other < iu) begin
          winner_u[iu] = winner_u[iu] & ~ahead[other][iu];
        end else if (other > iu) begin
          winner_u[iu] = winner_u[iu] & ahead[iu][other];
        end
      end
    end
  end

  logic                                 winner_present;
  logic [VIEWS-1:0][PEAK_INDEX_W-1:0]   winner_index;
  logic [VIEWS-1:0][ENERGY_W-1:0]       winner_energy;
  logic [VIEWS-1:0][CENTROID_W-1:0]     winner_centroid;

  always_comb begin
    winner_present = 1'b0;
    winner_index = '0;
    for (int iu = 0; iu < P; iu++) begin
      winner_present = winner_present | (winner_u[iu] & group_present_q[iu]);
      winner_index[0] = winner_index[0] | ({PEAK_INDEX_W{winner_u[iu]}} & PEAK_INDEX_W'(iu));
      winner_index[1] = winner_index[1] | ({PEAK_INDEX_W{winner_u[iu]}} & group_v_q[iu]);
      winner_index[2] = winner_index[2] | ({PEAK_INDEX_W{winner_u[iu]}} & group_w_q[iu]);
    end
    winner_energy = '0;
    winner_centroid = '0;
    for (int view = 0; view < VIEWS; view++) begin
      for (int peak = 0; peak < P; peak++) begin
        if (winner_index[view] == PEAK_INDEX_W'(peak)) begin
          winner_energy[view] = energy[view][peak];
          winner_centroid[view] = centroid[view][peak];
        end
      end
    end
  end

  // Mark the winner taken and clear the marks after the last pass. The marks
  // keep their reset, because a reset in mid-window ends the passes before
  // the last one can clear them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_q <= '0;
    end else if (last_pass) begin
      taken_q <= '0;
    end else if (second_half) begin
      for (int iu = 0; iu < P; iu++) begin
        for (int iv = 0; iv < P; iv++) begin
          for (int iw = 0; iw < P; iw++) begin
            if (winner_u[iu] && group_v_q[iu] == PEAK_INDEX_W'(iv) && group_w_q[iu] == PEAK_INDEX_W'(iw)) begin
              taken_q[iu * P * P + iv * P + iw] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Winner register
  logic                               out_valid_q;
  logic [1:0]                         out_slot_q;
  logic                               out_present_q;
  logic [VIEWS-1:0][PEAK_INDEX_W-1:0] out_index_q;
  logic [VIEWS-1:0][ENERGY_W-1:0]     out_energy_q;
  logic [VIEWS-1:0][CENTROID_W-1:0]   out_centroid_q;

  // The slot number keeps its reset, because the split's clock gates decode it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_slot_q <= '0;
    end else begin
      out_valid_q <= second_half;
      if (second_half) begin
        out_slot_q <= pass_number;
      end
    end
  end

  logic clk_winner;

  clock_gate u_gate_winner (
    .clk(clk),
    .enable(second_half),
    .test_enable(scan_en),
    .gated_clk(clk_winner)
  );

  always_ff @(posedge clk_winner) begin
    out_present_q <= winner_present;
    out_index_q <= winner_index;
    out_energy_q <= winner_energy;
    out_centroid_q <= winner_centroid;
  end

  assign out_valid = out_valid_q;
  assign out_tag = tag_q;
  assign out_slot = out_slot_q;
  assign out_present = out_present_q;
  assign out_index = out_index_q;
  assign out_energy = out_energy_q;
  assign out_centroid = out_centroid_q;
  assign busy = in_valid | (|phase_q) | out_valid_q;

endmodule
