// Cluster word output

module cluster_output
  import macroom_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Slot stream in output order 3, 2, 1, 0
  input  logic                                slot_valid,
  input  logic                                slot_last,
  input  logic [TAG_W-1:0]                    slot_tag,
  input  logic                                slot_present,
  input  logic [VIEWS-1:0][CENTROID_W-1:0]    slot_centroid,
  input  logic [VIEWS-1:0]                    slot_shared,

  // Corrected energies of the same slot, eight cycles later
  input  logic [VIEWS-1:0][ENERGY_W-1:0]      corrected,

  input  logic [9:0]                          sum_target,
  input  logic                                bist_active,

  output logic                                cluster_valid,
  output logic                                cluster_last,
  output logic [WORD_W-1:0]                   cluster_word,

  // One cycle per window lost to a BIST access
  output logic                                discard,

  output logic                                busy
);

  localparam int DELAY = 8;
  localparam int SAMPLE_STAGE = 3;
  localparam int CENTROID_SUM_W = CENTROID_W + 2;

  // Track the slots beside the attenuation pipeline
  logic [DELAY:1] valid_q;
  logic [DELAY:1] last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      last_q <= '0;
    end else begin
      valid_q <= {valid_q[DELAY-1:1], slot_valid};
      last_q <= {last_q[DELAY-1:1], slot_last};
    end
  end

  // Hold each slot's fields by slot number until its word is formed. Windows
  // come at least nine cycles apart, so a slot is read one cycle before the
  // next window writes it. The window tag is taken with slot 0, after the
  // sample stage and the output have finished with the window before.
  logic [1:0]                                 write_slot;
  logic [1:0]                                 read_slot;
  logic [TAG_W-1:0]                           window_tag_q;
  logic [SLOTS-1:0]                           present_q;
  logic [SLOTS-1:0][VIEWS-1:0][CENTROID_W-1:0] centroid_q;
  logic [SLOTS-1:0][VIEWS-1:0]                shared_q;

  always_comb begin
    if (!valid_q[1]) begin
      write_slot = 2'd3;
    end else if (!valid_q[2]) begin
      write_slot = 2'd2;
    end else if (!valid_q[3]) begin
      write_slot = 2'd1;
    end else begin
      write_slot = 2'd0;
    end

    if (last_q[DELAY]) begin
      read_slot = 2'd0;
    end else if (last_q[DELAY-1]) begin
      read_slot = 2'd1;
    end else if (last_q[DELAY-2]) begin
      read_slot = 2'd2;
    end else begin
      read_slot = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid && slot_last) begin
      window_tag_q <= slot_tag;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_field
    logic                             field_load;
    logic                             clk_field;
    logic                             field_present_q;
    logic [VIEWS-1:0][CENTROID_W-1:0] field_centroid_q;
    logic [VIEWS-1:0]                 field_shared_q;

    assign field_load = slot_valid && write_slot == 2'(slot);

    clock_gate u_gate_field (
      .clk(clk),
      .enable(field_load),
      .test_enable(scan_en),
      .gated_clk(clk_field)
    );

    always_ff @(posedge clk_field) begin
      field_present_q <= slot_present;
      field_centroid_q <= slot_centroid;
      field_shared_q <= slot_shared;
    end

    assign present_q[slot] = field_present_q;
    assign centroid_q[slot] = field_centroid_q;
    assign shared_q[slot] = field_shared_q;
  end

  // Watch the BIST select at the edges where the tables sample this window's reads.
  // A slot is at the sample stage in the cycle whose end samples its read, and
  // the window's first slot has no slot ahead of it. The macros allow no access
  // in the cycle before or after a change of their BIST select, so the cycle
  // before the first sample and the cycle after the last one count as well.
  logic sample_valid;
  logic sample_first;
  logic sample_last;
  logic sample_hit;
  logic bist_previous;
  logic after_last;
  logic hit_q;
  logic discard_q;

  assign sample_valid = valid_q[SAMPLE_STAGE];
  assign sample_first = sample_valid & ~valid_q[SAMPLE_STAGE+1];
  assign sample_last = last_q[SAMPLE_STAGE];
  assign sample_hit = bist_active | (sample_first ? bist_previous : hit_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_previous <= 1'b0;
      after_last <= 1'b0;
      hit_q <= 1'b0;
      discard_q <= 1'b0;
    end else begin
      bist_previous <= bist_active;
      after_last <= sample_valid & sample_last;
      if (sample_valid || after_last) begin
        hit_q <= sample_hit;
      end
      discard_q <= after_last & (sample_hit | window_tag_q[TAG_W-1]);
    end
  end

  // Assemble the word
  logic                       keep;
  logic [SEQ_W-1:0]           sequence_number;
  logic [VIEWS-1:0][CENTROID_W-1:0] centroid;
  logic [KEY_W-1:0]           corrected_sum;
  logic [CENTROID_SUM_W-1:0]  centroid_offset;
  logic [WORD_W-1:0]          word;

  always_comb begin
    keep = valid_q[DELAY] & ~window_tag_q[TAG_W-1] & ~hit_q;
    sequence_number = window_tag_q[SEQ_W-1:0];
    centroid = centroid_q[read_slot];
    corrected_sum = KEY_W'(corrected[0]) + KEY_W'(corrected[1]) + KEY_W'(corrected[2]);
    centroid_offset = CENTROID_SUM_W'(centroid[0]) + CENTROID_SUM_W'(centroid[1])
                    + CENTROID_SUM_W'(centroid[2]) - CENTROID_SUM_W'(sum_target);
    if (present_q[read_slot]) begin
      word = {1'b1, centroid[0], centroid[1], centroid[2], corrected_sum, centroid_offset,
              shared_q[read_slot][0], shared_q[read_slot][1], shared_q[read_slot][2], sequence_number};
    end else begin
      word = WORD_W'(sequence_number);
    end
  end

  // Output register
  logic                 cluster_valid_q;
  logic                 cluster_last_q;
  logic [WORD_W-1:0]    cluster_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_valid_q <= 1'b0;
      cluster_last_q <= 1'b0;
    end else begin
      cluster_valid_q <= keep;
      cluster_last_q <= keep & last_q[DELAY];
    end
  end

  // Load the word for a slot and once more to clear it. The word is zero
  // whenever cluster_valid is low, so the edges left out would load zero
  // over zero.
  logic word_load;
  logic clk_word;

  assign word_load = valid_q[DELAY] | cluster_valid_q;

  clock_gate u_gate_word (
    .clk(clk),
    .enable(word_load),
    .test_enable(scan_en),
    .gated_clk(clk_word)
  );

  always_ff @(posedge clk_word or negedge rst_n) begin
    if (!rst_n) begin
      cluster_word_q <= '0;
    end else begin
      cluster_word_q <= keep ? word : '0;
    end
  end

  assign cluster_valid = cluster_valid_q;
  assign cluster_last = cluster_last_q;
  assign cluster_word = cluster_word_q;
  assign discard = discard_q;
  assign busy = slot_valid | (|valid_q) | cluster_valid_q;

endmodule
