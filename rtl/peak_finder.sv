// Peak finder of one view

module peak_finder
  import macroom_pkg::*;
#(
  localparam int BEAT_W = $clog2(BEATS),
  localparam int DROPPED_W = $clog2(STRIPS / 2 - PEAKS_PER_VIEW + 1)
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // Beat control, aligned with the gain lanes' inputs
  input  logic                                      beat_valid,
  input  logic [BEAT_W-1:0]                         beat_index,
  input  logic [TAG_W-1:0]                          in_tag,

  // Gained strips, one cycle after their beat control
  input  logic [LANES-1:0][ENERGY_W-1:0]            energy,
  input  logic [ENERGY_W-1:0]                       threshold,

  // Kept peaks, strongest first, valid in the cycle of out_valid
  output logic                                      out_valid,
  output logic [TAG_W-1:0]                          out_tag,
  output logic [PEAKS_PER_VIEW-1:0]                 peak_valid,
  output logic [PEAKS_PER_VIEW-1:0][ENERGY_W-1:0]   peak_energy,
  output logic [PEAKS_PER_VIEW-1:0][CENTROID_W-1:0] peak_centroid,
  output logic [DROPPED_W-1:0]                      dropped,
  output logic                                      busy
);

  localparam int P = PEAKS_PER_VIEW;
  // Most closes in one beat over every strip pattern
  localparam int CLOSES = 3;
  localparam int SUM_W = ENERGY_W + $clog2(STRIPS);
  localparam int MOMENT_W = ENERGY_W + $clog2(STRIPS * (STRIPS - 1) / 2 + 1);
  localparam int LOCAL_SUM_W = ENERGY_W + $clog2(LANES);
  localparam int LOCAL_MOMENT_W = ENERGY_W + $clog2(LANES * (LANES - 1) / 2 + 1);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int ORDINAL_W = $clog2(LANES + 2);
  localparam int COUNT_W = $clog2(STRIPS / 2 + 1);
  localparam logic [BEAT_W-1:0] LAST_BEAT = BEAT_W'(BEATS - 1);

  // Beat control
  logic                                   edge_valid;
  logic                                   edge_first;
  logic                                   edge_last;
  logic [TAG_W-1:0]                       window_tag;

  // Boundaries
  logic [LANES-1:0]                       pass;
  logic [LANES-1:0][ENERGY_W-1:0]         left_energy;
  logic [LANES-1:0]                       left_pass;
  logic                                   falling;
  logic                                   falling_out;
  logic [LANES-1:0]                       rise;
  logic [LANES-1:0]                       fall;
  logic [LANES-1:0]                       split;
  logic [LANES-1:0]                       start;
  logic [LANES-1:0]                       close;
  logic                                   close_end;
  logic                                   carried;
  logic [LANES-1:0][ORDINAL_W-1:0]        ordinal;
  logic [ORDINAL_W-1:0]                   close_count;
  logic                                   previous_pass;
  logic                                   previous_fall;

  // Registered boundaries
  logic [LANES-1:0][ENERGY_W-1:0]         strip;
  logic [1:0][LANES-1:0]                  member;
  logic [1:0]                             third_member;
  logic [1:0]                             open_ordinal;
  logic                                   member_carried;
  logic [CLOSES-1:0]                      slot_valid;
  logic                                   sum_valid;
  logic                                   sum_first;
  logic                                   sum_last;

  // Sums
  logic [LANES-1:0][LOCAL_MOMENT_W-1:0]   weighted;
  logic [LANES-1:0][LOCAL_SUM_W-1:0]     prefix_sum;
  logic [LANES-1:0][LOCAL_MOMENT_W-1:0]   prefix_moment;
  logic [1:0][LOCAL_SUM_W-1:0]            last_sum;
  logic [1:0][LOCAL_MOMENT_W-1:0]         last_moment;
  logic [SUM_W-1:0]                       open_sum;
  logic [MOMENT_W-1:0]                    open_moment;
  logic [MOMENT_W-1:0]                    carry_moved;
  logic [SUM_W-1:0]                       first_slot_sum;
  logic [MOMENT_W-1:0]                    first_slot_moment;
  logic [LOCAL_SUM_W-1:0]                 second_slot_sum;
  logic [LOCAL_MOMENT_W-1:0]              second_slot_moment;
  logic [ENERGY_W:0]                      third_slot_sum;
  logic [ENERGY_W-1:0]                    third_slot_moment;
  logic [SUM_W-1:0]                       carry_sum;
  logic [MOMENT_W-1:0]                    carry_moment;
  logic                                   clk_first_slot;
  logic                                   clk_second_slot;
  logic                                   clk_third_slot;

  // Registered closes
  logic [CLOSES-1:0]                      insert_valid;
  logic [SUM_W-1:0]                       first_sum;
  logic [MOMENT_W-1:0]                    first_moment;
  logic [LOCAL_SUM_W-1:0]                 second_sum;
  logic [LOCAL_MOMENT_W-1:0]              second_moment;
  logic [ENERGY_W:0]                      third_sum;
  logic [ENERGY_W-1:0]                    third_moment;
  logic [CLOSES-1:0][SUM_W-1:0]           insert_sum;
  logic [CLOSES-1:0][MOMENT_W-1:0]        insert_moment;
  logic                                   insert_beat;
  logic [BEAT_W-1:0]                      insert_index;
  logic                                   insert_first;
  logic                                   insert_last;
  logic                                   insert_done;

  // List and division
  logic [P-1:0]                           list_valid;
  logic [P-1:0][SUM_W-1:0]                list_sum;
  logic [P-1:0][MOMENT_W-1:0]             list_moment;
  logic [P-1:0][BEAT_W-1:0]               list_beat;
  logic [COUNT_W-1:0]                     peak_count;
  logic                                   divide_load;
  logic                                   divide_start;
  logic                                   divide_middle;
  logic                                   divide_finish;
  logic                                   divide_step;
  logic [P-1:0]                           divide_valid;
  logic [DROPPED_W-1:0]                   divide_dropped;
  logic [P-1:0][SUM_W-1:0]                held_sum;

  // Delay the beat control by the gain lanes' cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      edge_first <= 1'b0;
      edge_last <= 1'b0;
    end else begin
      edge_valid <= beat_valid;
      edge_first <= beat_valid & (beat_index == '0);
      edge_last <= beat_valid & (beat_index == LAST_BEAT);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_index == LAST_BEAT) begin
      window_tag <= in_tag;
    end
  end

  // Find the strips that open and close peaks.
  // A strip passes at or above the threshold. A peak splits where a
  // strip rises after a fall, and an equal strip keeps the fall.
  // Lane 0 compares with the last lane's registered strip, which holds
  // the energy whenever that strip passed.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      pass[k] = (energy[k] >= threshold) && (energy[k] != '0);
    end
    falling = previous_fall;
    for (int k = 0; k < LANES; k++) begin
      if (k == 0) begin
        left_energy[k] = strip[LANES-1];
        left_pass[k] = previous_pass & ~edge_first;
      end else begin
        left_energy[k] = energy[k-1];
        left_pass[k] = pass[k-1];
      end
      rise[k] = pass[k] & (~left_pass[k] | (energy[k] > left_energy[k]));
      fall[k] = left_pass[k] & (~pass[k] | (energy[k] < left_energy[k]));
      split[k] = rise[k] & falling;
      start[k] = (pass[k] & ~left_pass[k]) | split[k];
      close[k] = left_pass[k] & (~pass[k] | split[k]);
      falling = left_pass[k] & ~rise[k] & (falling | fall[k]);
    end
    falling_out = falling;
    close_end = edge_last & pass[LANES-1];
  end

  // Number the peaks of the beat.
  // Slot n is the beat's n-th close, and slot 0 is the peak carried in
  // from the previous beat if there is one.
  assign carried = left_pass[0];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (k == 0) begin
        ordinal[k] = ORDINAL_W'(start[k]) + ORDINAL_W'(carried);
      end else begin
        ordinal[k] = ordinal[k-1] + ORDINAL_W'(start[k]);
      end
    end
    close_count = ORDINAL_W'(close_end);
    for (int k = 0; k < LANES; k++) begin
      close_count = close_count + ORDINAL_W'(close[k]);
    end
  end

  always_ff @(posedge clk) begin
    previous_pass <= pass[LANES-1];
    previous_fall <= falling_out;
    for (int k = 0; k < LANES; k++) begin
      strip[k] <= pass[k] ? energy[k] : '0;
      for (int n = 0; n < 2; n++) begin
        member[n][k] <= pass[k] & (ordinal[k] == ORDINAL_W'(n + 1));
      end
    end

    // Keep the third peak of a beat to lanes 2 and 3, the only lanes
    // that it can hold
    for (int k = 2; k < LANES; k++) begin
      third_member[k-2] <= pass[k] & (ordinal[k] == ORDINAL_W'(3));
    end
    member_carried <= carried;

    // Number the last peak of the beat, at most the third
    open_ordinal <= 2'(ordinal[LANES-1]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      for (int n = 0; n < CLOSES; n++) begin
        slot_valid[n] <= edge_valid & (close_count > ORDINAL_W'(n));
      end
      sum_valid <= edge_valid;
      sum_first <= edge_first;
      sum_last <= edge_last;
    end
  end

  // Sum the strips of each closing peak.
  // Moments are taken about the last strip of the beat, so the open
  // peak's moment moves by LANES times its sum from beat to beat.
  // A peak's strips are a run of lanes, and the strips between peaks are
  // zero, so the prefix sum at the last lane of a peak covers it and the
  // peaks before it.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      weighted[k] = LOCAL_MOMENT_W'(strip[k]) * LOCAL_MOMENT_W'(LANES - 1 - k);
      if (k == 0) begin
        prefix_sum[k] = LOCAL_SUM_W'(strip[k]);
        prefix_moment[k] = weighted[k];
      end else begin
        prefix_sum[k] = prefix_sum[k-1] + LOCAL_SUM_W'(strip[k]);
        prefix_moment[k] = prefix_moment[k-1] + weighted[k];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      last_sum[n] = '0;
      last_moment[n] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (member[n][k] && (k == LANES - 1 || !member[n][k+1])) begin
          last_sum[n] = last_sum[n] | prefix_sum[k];
          last_moment[n] = last_moment[n] | prefix_moment[k];
        end
      end
    end
  end

  assign carry_moved = carry_moment + MOMENT_W'({carry_sum, LANE_BITS'(0)});

  // Add the carried peak to the first peak, and subtract the first from
  // the second. Only the first peak of the beat can hold the carried
  // peak, so the second and third keep the widths of one beat.
  always_comb begin
    first_slot_sum = SUM_W'(last_sum[0]) + (member_carried ? carry_sum : '0);
    first_slot_moment = MOMENT_W'(last_moment[0]) + (member_carried ? carry_moved : '0);
    second_slot_sum = last_sum[1] - last_sum[0];
    second_slot_moment = last_moment[1] - last_moment[0];
    third_slot_sum = (third_member[0] ? (ENERGY_W + 1)'(strip[2]) : '0) + (third_member[1] ? (ENERGY_W + 1)'(strip[3]) : '0);
    third_slot_moment = third_member[0] ? strip[2] : '0;
  end

  // Carry the last peak of the beat, whether or not it closes here.
  // Its sums are those of the slot with the same number.
  always_comb begin
    case (open_ordinal)
      2'd1: begin
        open_sum = first_slot_sum;
        open_moment = first_slot_moment;
      end
      2'd2: begin
        open_sum = SUM_W'(second_slot_sum);
        open_moment = MOMENT_W'(second_slot_moment);
      end
      2'd3: begin
        open_sum = SUM_W'(third_slot_sum);
        open_moment = MOMENT_W'(third_slot_moment);
      end
      default: begin
        open_sum = '0;
        open_moment = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    carry_sum <= open_sum;
    carry_moment <= open_moment;
  end

  // Register each closing peak's sums only in the beat that closes it.
  // The insertion reads a slot only in the cycle after, under its valid.
  clock_gate u_gate_first_slot (
    .clk(clk),
    .enable(slot_valid[0]),
    .test_enable(scan_en),
    .gated_clk(clk_first_slot)
  );

  always_ff @(posedge clk_first_slot) begin
    first_sum <= first_slot_sum;
    first_moment <= first_slot_moment;
  end

  clock_gate u_gate_second_slot (
    .clk(clk),
    .enable(slot_valid[1]),
    .test_enable(scan_en),
    .gated_clk(clk_second_slot)
  );

  always_ff @(posedge clk_second_slot) begin
    second_sum <= second_slot_sum;
    second_moment <= second_slot_moment;
  end

  clock_gate u_gate_third_slot (
    .clk(clk),
    .enable(slot_valid[2]),
    .test_enable(scan_en),
    .gated_clk(clk_third_slot)
  );

  always_ff @(posedge clk_third_slot) begin
    third_sum <= third_slot_sum;
    third_moment <= third_slot_moment;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_valid <= '0;
      insert_beat <= 1'b0;
      insert_index <= '0;
      insert_first <= 1'b0;
      insert_last <= 1'b0;
    end else begin
      insert_valid <= slot_valid;
      insert_beat <= sum_valid;
      insert_first <= sum_first;
      insert_last <= sum_last;

      // Count the beats of the window, which come in consecutive cycles
      insert_index <= sum_first ? '0 : insert_index + BEAT_W'(1);
    end
  end

  assign insert_sum = {SUM_W'(third_sum), SUM_W'(second_sum), first_sum};
  assign insert_moment = {MOMENT_W'(third_moment), MOMENT_W'(second_moment), first_moment};

  // Keep the strongest peaks
  peak_insert #(
    .CLOSES(CLOSES),
    .SUM_W(SUM_W),
    .MOMENT_W(MOMENT_W)
  ) u_insert (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(insert_first),
    .close_valid(insert_valid),
    .close_sum(insert_sum),
    .close_moment(insert_moment),
    .close_beat(insert_index),
    .list_valid(list_valid),
    .list_sum(list_sum),
    .list_moment(list_moment),
    .list_beat(list_beat),
    .peak_count(peak_count)
  );

  // Hand the final list to the dividers after the window's last beat.
  // The dividers take a load cycle before their three step cycles, which
  // publishes the peaks eight cycles after the last beat's control.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_done <= 1'b0;
      divide_load <= 1'b0;
      divide_start <= 1'b0;
      divide_middle <= 1'b0;
      divide_finish <= 1'b0;
    end else begin
      insert_done <= insert_beat;
      divide_load <= insert_last;
      divide_start <= divide_load;
      divide_middle <= divide_start;
      divide_finish <= divide_middle;
    end
  end

  always_ff @(posedge clk) begin
    if (divide_load) begin
      divide_valid <= list_valid;
      divide_dropped <= (peak_count > COUNT_W'(P)) ? DROPPED_W'(peak_count - COUNT_W'(P)) : '0;
    end
  end

  assign divide_step = divide_start | divide_middle | divide_finish;

  for (genvar j = 0; j < P; j++) begin : g_divider
    centroid_divider #(
      .MOMENT_W(MOMENT_W),
      .DIVISOR_W(SUM_W)
    ) u_divider (
      .clk(clk),
      .scan_en(scan_en),
      .load(divide_load),
      .step(divide_step),
      .moment(list_moment[j]),
      .divisor(list_sum[j]),
      .beat(list_beat[j]),
      .held_divisor(held_sum[j]),
      .centroid(peak_centroid[j])
    );
  end

  // Publish the window's peaks.
  // The triplet array captures them in the cycle of out_valid, so the
  // values held since the dividers' load are passed on without a register.
  // The next window loads at least nine cycles after this one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= divide_finish;
    end
  end

  assign out_tag = window_tag;
  assign peak_valid = divide_valid;
  assign dropped = divide_dropped;

  always_comb begin
    for (int j = 0; j < P; j++) begin
      peak_energy[j] = (|held_sum[j][SUM_W-1:ENERGY_W]) ? '1 : held_sum[j][ENERGY_W-1:0];
    end
  end

  // Report beats and results still in flight
  assign busy = edge_valid | sum_valid | insert_beat | insert_done | divide_load | divide_start | divide_middle | divide_finish;

endmodule
