// Strongest-peak list

module peak_insert
  import macroom_pkg::*;
#(
  parameter int CLOSES = 3,
  parameter int SUM_W = 22,
  parameter int MOMENT_W = 26,
  localparam int BEAT_W = $clog2(BEATS),
  localparam int COUNT_W = $clog2(STRIPS / 2 + 1)
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  // Peaks closed in one beat, in strip order
  input  logic                                       clear,
  input  logic [CLOSES-1:0]                          close_valid,
  input  logic [CLOSES-1:0][SUM_W-1:0]               close_sum,
  input  logic [CLOSES-1:0][MOMENT_W-1:0]            close_moment,
  input  logic [BEAT_W-1:0]                          close_beat,

  // Kept peaks, strongest first
  output logic [PEAKS_PER_VIEW-1:0]                  list_valid,
  output logic [PEAKS_PER_VIEW-1:0][SUM_W-1:0]       list_sum,
  output logic [PEAKS_PER_VIEW-1:0][MOMENT_W-1:0]    list_moment,
  output logic [PEAKS_PER_VIEW-1:0][BEAT_W-1:0]      list_beat,
  output logic [COUNT_W-1:0]                         peak_count
);

  localparam int P = PEAKS_PER_VIEW;
  localparam int RANK_W = $clog2(P + CLOSES);

  logic [CLOSES-1:0][ENERGY_W-1:0]    close_energy;
  logic [P-1:0]                       live;
  logic [P-1:0][ENERGY_W-1:0]         list_energy;
  logic [CLOSES-1:0][P-1:0]           beats_list;
  logic [CLOSES-1:0][P-1:0]           behind_list;
  logic [CLOSES-1:0][CLOSES-1:0]      beats_close;
  logic [P-1:0][RANK_W-1:0]           list_rank;
  logic [CLOSES-1:0][RANK_W-1:0]      close_rank;

  logic [P-1:0]                       next_valid;
  logic [P-1:0][SUM_W-1:0]            next_sum;
  logic [P-1:0][MOMENT_W-1:0]         next_moment;
  logic [P-1:0][BEAT_W-1:0]           next_beat;
  logic [COUNT_W-1:0]                 closes_now;
  logic                               clk_list;

  // Saturate the energies
  always_comb begin
    for (int n = 0; n < CLOSES; n++) begin
      close_energy[n] = (|close_sum[n][SUM_W-1:ENERGY_W]) ? '1 : close_sum[n][ENERGY_W-1:0];
    end
    for (int j = 0; j < P; j++) begin
      list_energy[j] = (|list_sum[j][SUM_W-1:ENERGY_W]) ? '1 : list_sum[j][ENERGY_W-1:0];
    end
  end

  // Drop the previous window's list on its first beat
  assign live = list_valid & {P{~clear}};

  // Compare every new peak with the list and with the other new peaks.
  // Ties keep the earlier peak ahead, which is the lower first strip.
  always_comb begin
    for (int n = 0; n < CLOSES; n++) begin
      for (int j = 0; j < P; j++) begin
        beats_list[n][j] = close_valid[n] & (~live[j] | (close_energy[n] > list_energy[j]));
        behind_list[n][j] = live[j] & (close_energy[n] <= list_energy[j]);
      end
      for (int m = 0; m < CLOSES; m++) begin
        if (m < n) begin
          beats_close[m][n] = close_valid[m] & (close_energy[m] >= close_energy[n]);
        end else if (m > n) begin
          beats_close[m][n] = close_valid[m] & (close_energy[m] > close_energy[n]);
        end else begin
          beats_close[m][n] = 1'b0;
        end
      end
    end
  end

  // Rank every entry by the number of entries ahead of it
  always_comb begin
    for (int j = 0; j < P; j++) begin
      list_rank[j] = RANK_W'(j);
      for (int n = 0; n < CLOSES; n++) begin
        list_rank[j] = list_rank[j] + RANK_W'(beats_list[n][j]);
      end
    end
    for (int n = 0; n < CLOSES; n++) begin
      close_rank[n] = '0;
      for (int j = 0; j < P; j++) begin
        close_rank[n] = close_rank[n] + RANK_W'(behind_list[n][j]);
      end
      for (int m = 0; m < CLOSES; m++) begin
        close_rank[n] = close_rank[n] + RANK_W'(beats_close[m][n]);
      end
    end
  end

  // Place each entry at its rank
  always_comb begin
    for (int p = 0; p < P; p++) begin
      next_valid[p] = 1'b0;
      next_sum[p] = '0;
      next_moment[p] = '0;
      next_beat[p] = '0;
      for (int j = 0; j <= p; j++) begin
        if (p - j <= CLOSES && live[j] && list_rank[j] == RANK_W'(p)) begin
          next_valid[p] = 1'b1;
          next_sum[p] = next_sum[p] | list_sum[j];
          next_moment[p] = next_moment[p] | list_moment[j];
          next_beat[p] = next_beat[p] | list_beat[j];
        end
      end
      for (int n = 0; n < CLOSES; n++) begin
        if (close_valid[n] && close_rank[n] == RANK_W'(p)) begin
          next_valid[p] = 1'b1;
          next_sum[p] = next_sum[p] | close_sum[n];
          next_moment[p] = next_moment[p] | close_moment[n];
          next_beat[p] = next_beat[p] | close_beat;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
    end else begin
      list_valid <= next_valid;
    end
  end

  // Load the entries only when the list changes. In any other cycle every
  // live entry keeps its place and an empty one is already zero, except
  // from a reset to the first window's clear, when nothing reads them.
  clock_gate u_gate_list (
    .clk(clk),
    .enable(clear | (|close_valid)),
    .test_enable(scan_en),
    .gated_clk(clk_list)
  );

  always_ff @(posedge clk_list) begin
    list_sum <= next_sum;
    list_moment <= next_moment;
    list_beat <= next_beat;
  end

  // Count the window's peaks
  always_comb begin
    closes_now = '0;
    for (int n = 0; n < CLOSES; n++) begin
      closes_now = closes_now + COUNT_W'(close_valid[n]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_count <= '0;
    end else begin
      peak_count <= (clear ? '0 : peak_count) + closes_now;
    end
  end

endmodule
