// Three-view strip cluster finder

module macroom_ecf
  import macroom_pkg::*;
(
  // Clocks and resets
  input  logic        clk_trig,
  input  logic        clk_cfg,
  input  logic        rst_trig_n,
  input  logic        rst_cfg_n,

  // Strip receivers
  input  logic        strip_u_valid,
  input  logic        strip_u_start,
  input  logic [51:0] strip_u_energy,
  input  logic        strip_v_valid,
  input  logic        strip_v_start,
  input  logic [51:0] strip_v_energy,
  input  logic        strip_w_valid,
  input  logic        strip_w_start,
  input  logic [51:0] strip_w_energy,

  // Cluster output framer
  output logic        cluster_valid,
  output logic        cluster_last,
  output logic [63:0] cluster_word,

  // Register port
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // SRAM BIST
  input  logic        bist_en,
  input  logic [5:0]  bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_dout
);

  // Resets
  logic rst_trig_sync_n;
  logic rst_trig_sync;

  reset_sync u_reset_sync_trig (
    .clk(clk_trig),
    .rst_in_n(rst_trig_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_trig_sync_n)
  );

  sync_reset u_sync_reset_trig (
    .clk(clk_trig),
    .rst_in_n(rst_trig_n),
    .rst_out(rst_trig_sync)
  );

  // Scan chains are stitched by the layout flow
  assign scan_out = '0;

  // Register port front end
  logic        fwd_req;
  logic        fwd_write;
  logic [15:0] fwd_addr;
  logic [31:0] fwd_wdata;
  logic        response_ack;
  logic        response_error;
  logic [31:0] response_rdata;

  cfg_frontend u_cfg_frontend (
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .rst_trig_n(rst_trig_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_error(cfg_error),
    .cfg_rdata(cfg_rdata),
    .fwd_req(fwd_req),
    .fwd_write(fwd_write),
    .fwd_addr(fwd_addr),
    .fwd_wdata(fwd_wdata),
    .response_ack(response_ack),
    .response_error(response_error),
    .response_rdata(response_rdata)
  );

  // Configuration registers and table access
  localparam int BUSY_SOURCES = 6;

  logic                              control_enable;
  logic [VIEWS-1:0][ENERGY_W-1:0]    threshold;
  logic [9:0]                        sum_target;
  logic [9:0]                        sum_tolerance;
  logic                              ignored_beat;
  logic                              aborted_window;
  logic                              bist_discard;
  logic [BUSY_SOURCES-1:0]           busy;
  logic                              bist_active;
  logic                              table_sample;
  logic                              table_write;
  logic [VIEWS-1:0]                  gain_cfg_en;
  logic [5:0]                        gain_cfg_addr;
  logic [63:0]                       gain_cfg_wdata;
  logic [63:0]                       gain_cfg_bm;
  logic [VIEWS-1:0][63:0]            gain_rdata;
  logic [VIEWS-1:0]                  atten_cfg_en;
  logic [8:0]                        atten_cfg_addr;
  logic [31:0]                       atten_cfg_wdata;
  logic [31:0]                       atten_cfg_bm;
  logic [VIEWS-1:0][31:0]            atten_rdata;
  logic [VIEWS-1:0][4:0]             dropped_count;

  cfg_regs #(
    .BUSY_W(BUSY_SOURCES)
  ) u_cfg_regs (
    .clk(clk_trig),
    .rst_n(rst_trig_sync_n),
    .rst_sync(rst_trig_sync),
    .scan_en(scan_en),
    .fwd_req(fwd_req),
    .fwd_write(fwd_write),
    .fwd_addr(fwd_addr),
    .fwd_wdata(fwd_wdata),
    .response_ack(response_ack),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .enable(control_enable),
    .threshold_u(threshold[0]),
    .threshold_v(threshold[1]),
    .threshold_w(threshold[2]),
    .sum_target(sum_target),
    .sum_tolerance(sum_tolerance),
    .ignored_beat(ignored_beat),
    .discarded_window({bist_discard, aborted_window}),
    .dropped_peaks_u(dropped_count[0]),
    .dropped_peaks_v(dropped_count[1]),
    .dropped_peaks_w(dropped_count[2]),
    .busy(busy),
    .bist_active(bist_active),
    .table_sample(table_sample),
    .table_write(table_write),
    .gain_cfg_en(gain_cfg_en),
    .gain_cfg_addr(gain_cfg_addr),
    .gain_cfg_wdata(gain_cfg_wdata),
    .gain_cfg_bm(gain_cfg_bm),
    .gain_rdata(gain_rdata),
    .atten_cfg_en(atten_cfg_en),
    .atten_cfg_addr(atten_cfg_addr),
    .atten_cfg_wdata(atten_cfg_wdata),
    .atten_cfg_bm(atten_cfg_bm),
    .atten_rdata(atten_rdata)
  );

  // BIST interface at the north edge
  logic [2*VIEWS-1:0] ram_bist_men;
  logic               ram_bist_wen;
  logic               ram_bist_ren;
  logic [8:0]         ram_bist_addr;
  logic [63:0]        ram_bist_din;
  logic [63:0]        ram_bist_bm;

  bist_if u_bist_if (
    .clk(clk_trig),
    .rst_n(rst_trig_sync_n),
    .rst_sync(rst_trig_sync),
    .scan_en(scan_en),
    .table_sample(table_sample),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_dout(bist_dout),
    .bist_active(bist_active),
    .ram_bist_men(ram_bist_men),
    .ram_bist_wen(ram_bist_wen),
    .ram_bist_ren(ram_bist_ren),
    .ram_bist_addr(ram_bist_addr),
    .ram_bist_din(ram_bist_din),
    .ram_bist_bm(ram_bist_bm),
    .gain_rdata(gain_rdata),
    .atten_rdata(atten_rdata)
  );

  // Strip input and window control
  logic                                   gain_read;
  logic [5:0]                             gain_addr;
  logic [VIEWS-1:0]                       gain_needed;
  logic                                   beat_valid;
  logic [$clog2(BEATS)-1:0]               beat_index;
  logic [VIEWS-1:0][LANES-1:0][RAW_W-1:0] beat_raw;
  logic [VIEWS-1:0]                       beat_read;
  logic [TAG_W-1:0]                       beat_tag;

  strip_input u_strip_input (
    .clk(clk_trig),
    .rst_n(rst_trig_sync_n),
    .strip_valid({strip_w_valid, strip_v_valid, strip_u_valid}),
    .strip_start({strip_w_start, strip_v_start, strip_u_start}),
    .strip_energy({strip_w_energy, strip_v_energy, strip_u_energy}),
    .enable(control_enable),
    .bist_active(bist_active),
    .gain_read(gain_read),
    .gain_addr(gain_addr),
    .gain_needed(gain_needed),
    .beat_valid(beat_valid),
    .beat_index(beat_index),
    .beat_raw(beat_raw),
    .beat_read(beat_read),
    .beat_tag(beat_tag),
    .ignored_beat(ignored_beat),
    .discarded_window(aborted_window),
    .busy(busy[0])
  );

  // Gain tables, gain lanes and peak finders, one lane of the die per view
  localparam int DROPPED_W = $clog2(STRIPS / 2 - PEAKS_PER_VIEW + 1);

  logic [VIEWS-1:0][LANES-1:0][ENERGY_W-1:0]         lane_energy;
  logic [VIEWS-1:0]                                  peaks_valid;
  logic [VIEWS-1:0][TAG_W-1:0]                       peaks_tag;
  logic [VIEWS-1:0][PEAKS_PER_VIEW-1:0]              peak_valid;
  logic [VIEWS-1:0][PEAKS_PER_VIEW-1:0][ENERGY_W-1:0]   peak_energy;
  logic [VIEWS-1:0][PEAKS_PER_VIEW-1:0][CENTROID_W-1:0] peak_centroid;
  logic [VIEWS-1:0]                                  peak_busy;

  for (genvar view = 0; view < VIEWS; view++) begin : g_view
    logic [DROPPED_W-1:0] dropped;

    gain_ram u_gain_ram (
      .clk(clk_trig),
      .rst_sync(rst_trig_sync),
      .dp_read(gain_read),
      .dp_needed(gain_needed[view]),
      .dp_addr(gain_addr),
      .cfg_en(gain_cfg_en[view]),
      .cfg_write(table_write),
      .cfg_addr(gain_cfg_addr),
      .cfg_wdata(gain_cfg_wdata),
      .cfg_bm(gain_cfg_bm),
      .bist_en(bist_active),
      .bist_men(ram_bist_men[view]),
      .bist_wen(ram_bist_wen),
      .bist_ren(ram_bist_ren),
      .bist_addr(ram_bist_addr[5:0]),
      .bist_din(ram_bist_din),
      .bist_bm(ram_bist_bm),
      .rdata(gain_rdata[view])
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      gain_lane u_gain_lane (
        .clk(clk_trig),
        .raw(beat_raw[view][lane]),
        .gain(gain_rdata[view][GAIN_W*lane +: GAIN_W]),
        .read(beat_read[view]),
        .energy(lane_energy[view][lane])
      );
    end

    peak_finder u_peak_finder (
      .clk(clk_trig),
      .rst_n(rst_trig_sync_n),
      .scan_en(scan_en),
      .beat_valid(beat_valid),
      .beat_index(beat_index),
      .in_tag(beat_tag),
      .energy(lane_energy[view]),
      .threshold(threshold[view]),
      .out_valid(peaks_valid[view]),
      .out_tag(peaks_tag[view]),
      .peak_valid(peak_valid[view]),
      .peak_energy(peak_energy[view]),
      .peak_centroid(peak_centroid[view]),
      .dropped(dropped),
      .busy(peak_busy[view])
    );

    // Count the drops of every window that reaches its ninth beat, unless
    // its gain words were read on the BIST side
    assign dropped_count[view] = (peaks_valid[view] && !peaks_tag[view][TAG_W-1]) ? 5'(dropped) : 5'd0;
  end

  assign busy[1] = |peak_busy;

  // Triplet array and selector in the centre of the die
  logic                                                  triplet_out_valid;
  logic [TAG_W-1:0]                                      triplet_out_tag;
  logic [TRIPLETS-1:0]                                   triplet_valid;
  logic [VIEWS-1:0][PEAKS_PER_VIEW-1:0][ENERGY_W-1:0]    held_energy;
  logic [VIEWS-1:0][PEAKS_PER_VIEW-1:0][CENTROID_W-1:0]  held_centroid;

  triplet_array u_triplet_array (
    .clk(clk_trig),
    .rst_n(rst_trig_sync_n),
    .scan_en(scan_en),
    .in_valid(peaks_valid[0]),
    .in_tag(peaks_tag[0]),
    .peak_valid(peak_valid),
    .peak_energy(peak_energy),
    .peak_centroid(peak_centroid),
    .sum_target(sum_target),
    .sum_tolerance(sum_tolerance),
    .out_valid(triplet_out_valid),
    .out_tag(triplet_out_tag),
    .triplet_valid(triplet_valid),
    .energy(held_energy),
    .centroid(held_centroid),
    .busy(busy[2])
  );

  logic                                    winner_valid;
  logic [TAG_W-1:0]                        winner_tag;
  logic [1:0]                              winner_slot;
  logic                                    winner_present;
  logic [VIEWS-1:0][PEAK_INDEX_W-1:0]      winner_index;
  logic [VIEWS-1:0][ENERGY_W-1:0]          winner_energy;
  logic [VIEWS-1:0][CENTROID_W-1:0]        winner_centroid;

  cluster_select u_cluster_select (
    .clk(clk_trig),
    .rst_n(rst_trig_sync_n),
    .scan_en(scan_en),
    .in_valid(triplet_out_valid),
    .in_tag(triplet_out_tag),
    .triplet_valid(triplet_valid),
    .energy(held_energy),
    .centroid(held_centroid),
    .out_valid(winner_valid),
    .out_tag(winner_tag),
    .out_slot(winner_slot),
    .out_present(winner_present),
    .out_index(winner_index),
    .out_energy(winner_energy),
    .out_centroid(winner_centroid),
    .busy(busy[3])
  );

  // Split, attenuation and output at the east end
  logic                                slot_valid;
  logic                                slot_last;
  logic [TAG_W-1:0]                    slot_tag;
  logic                                slot_present;
  logic [VIEWS-1:0][CENTROID_W-1:0]    slot_centroid;
  logic [VIEWS-1:0]                    slot_shared;
  logic [VIEWS-1:0][ENERGY_W-1:0]      slot_share;
  logic [VIEWS-1:0][ENERGY_W-1:0]      corrected;
  logic [VIEWS-1:0]                    atten_read;
  logic [VIEWS-1:0][8:0]               atten_addr;

  energy_split u_energy_split (
    .clk(clk_trig),
    .rst_n(rst_trig_sync_n),
    .scan_en(scan_en),
    .in_valid(winner_valid),
    .in_tag(winner_tag),
    .in_slot(winner_slot),
    .in_present(winner_present),
    .in_index(winner_index),
    .in_energy(winner_energy),
    .in_centroid(winner_centroid),
    .slot_valid(slot_valid),
    .slot_last(slot_last),
    .slot_tag(slot_tag),
    .slot_present(slot_present),
    .slot_centroid(slot_centroid),
    .slot_shared(slot_shared),
    .share(slot_share),
    .busy(busy[4])
  );

  for (genvar view = 0; view < VIEWS; view++) begin : g_atten
    atten_ram u_atten_ram (
      .clk(clk_trig),
      .rst_n(rst_trig_sync_n),
      .rst_sync(rst_trig_sync),
      .scan_en(scan_en),
      .dp_read(atten_read[view]),
      .dp_addr(atten_addr[view]),
      .cfg_en(atten_cfg_en[view]),
      .cfg_write(table_write),
      .cfg_addr(atten_cfg_addr),
      .cfg_wdata(atten_cfg_wdata),
      .cfg_bm(atten_cfg_bm),
      .bist_en(bist_active),
      .bist_men(ram_bist_men[VIEWS+view]),
      .bist_wen(ram_bist_wen),
      .bist_ren(ram_bist_ren),
      .bist_addr(ram_bist_addr),
      .bist_din(ram_bist_din[31:0]),
      .bist_bm(ram_bist_bm[31:0]),
      .rdata(atten_rdata[view])
    );

    atten_view u_atten_view (
      .clk(clk_trig),
      .rst_n(rst_trig_sync_n),
      .scan_en(scan_en),
      .slot_valid(slot_valid),
      .present(slot_present),
      .centroid(slot_centroid[view]),
      .position(slot_centroid[(view + 1) % VIEWS]),
      .share(slot_share[view]),
      .dp_read(atten_read[view]),
      .dp_addr(atten_addr[view]),
      .rdata(atten_rdata[view]),
      .corrected(corrected[view])
    );
  end

  cluster_output u_cluster_output (
    .clk(clk_trig),
    .rst_n(rst_trig_sync_n),
    .scan_en(scan_en),
    .slot_valid(slot_valid),
    .slot_last(slot_last),
    .slot_tag(slot_tag),
    .slot_present(slot_present),
    .slot_centroid(slot_centroid),
    .slot_shared(slot_shared),
    .corrected(corrected),
    .sum_target(sum_target),
    .bist_active(bist_active),
    .cluster_valid(cluster_valid),
    .cluster_last(cluster_last),
    .cluster_word(cluster_word),
    .discard(bist_discard),
    .busy(busy[5])
  );

endmodule
