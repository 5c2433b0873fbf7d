// Strip input and window control

module strip_input
  import macroom_pkg::*;
#(
  localparam int BEAT_W = $clog2(BEATS),
  localparam int GAIN_ADDR_W = 6
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // Strip receivers, index 0 is view U
  input  logic [VIEWS-1:0]                       strip_valid,
  input  logic [VIEWS-1:0]                       strip_start,
  input  logic [VIEWS-1:0][LANES-1:0][RAW_W-1:0] strip_energy,

  // Control
  input  logic                                   enable,
  input  logic                                   bist_active,

  // Gain table read, shared by the three views, and the views that need
  // their word
  output logic                                   gain_read,
  output logic [GAIN_ADDR_W-1:0]                 gain_addr,
  output logic [VIEWS-1:0]                       gain_needed,

  // Beats, aligned with the gain read data
  output logic                                   beat_valid,
  output logic [BEAT_W-1:0]                      beat_index,
  output logic [VIEWS-1:0][LANES-1:0][RAW_W-1:0] beat_raw,
  output logic [VIEWS-1:0]                       beat_read,
  output logic [TAG_W-1:0]                       beat_tag,

  // Counter increments and status
  output logic                                   ignored_beat,
  output logic                                   discarded_window,
  output logic                                   busy
);

  localparam logic [BEAT_W-1:0] LAST_BEAT = BEAT_W'(BEATS - 1);

  logic                                   all_valid;
  logic                                   any_valid;
  logic                                   all_start;
  logic                                   any_start;
  logic                                   start_beat;
  logic                                   next_beat;
  logic                                   open_window;
  logic                                   accept;
  logic                                   abort;
  logic [BEAT_W-1:0]                      read_index;

  logic                                   window_open;
  logic [BEAT_W-1:0]                      next_index;
  logic [SEQ_W-1:0]                       window_sequence;

  logic                                   read_valid;
  logic [BEAT_W-1:0]                      read_beat;
  logic [VIEWS-1:0][LANES-1:0][RAW_W-1:0] read_raw;
  logic [VIEWS-1:0]                       read_made;
  logic                                   discard_seen;
  logic                                   window_discard;
  logic                                   bist_previous;
  logic                                   last_read;
  logic [SEQ_W-1:0]                       window_sequence_last;

  logic                                   macro_valid;
  logic [BEAT_W-1:0]                      macro_beat;
  logic [VIEWS-1:0][LANES-1:0][RAW_W-1:0] macro_raw;
  logic [VIEWS-1:0]                       macro_read;

  // Classify the cycle
  assign all_valid = &strip_valid;
  assign any_valid = |strip_valid;
  assign all_start = &strip_start;
  assign any_start = |strip_start;
  assign start_beat = all_valid & all_start;
  assign next_beat = all_valid & ~any_start;

  // Open, continue or abort the window
  assign open_window = start_beat & enable;
  assign accept = window_open & next_beat;
  assign abort = window_open & ~next_beat;

  // Request the gain word of the beat on the ports
  assign read_index = strip_start[0] ? '0 : next_index;
  assign gain_read = open_window | accept;
  assign gain_addr = GAIN_ADDR_W'(read_index);

  // Skip the read of a view whose four strips are zero, since its products
  // are zero whatever the gains
  always_comb begin
    for (int view = 0; view < VIEWS; view++) begin
      gain_needed[view] = |strip_energy[view];
    end
  end

  // Track the open window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      next_index <= '0;
      window_sequence <= '1;
    end else begin
      window_open <= open_window | (accept & (next_index != LAST_BEAT));
      next_index <= open_window ? BEAT_W'(1) : next_index + BEAT_W'(1);
      if (open_window) begin
        window_sequence <= window_sequence + SEQ_W'(1);
      end
    end
  end

  // Count ignored beats and aborted windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ignored_beat <= 1'b0;
      discarded_window <= 1'b0;
    end else begin
      ignored_beat <= any_valid & ~gain_read;
      discarded_window <= abort;
    end
  end

  // Capture the beat while its gain read is in the pin flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= gain_read;
    end
  end

  always_ff @(posedge clk) begin
    read_beat <= read_index;
    read_raw <= strip_energy;
    read_made <= gain_needed & {VIEWS{gain_read}};
  end

  // Collect BIST selects around each read. The macro samples a read one
  // cycle after its pin flops load (the cycle of read_valid), and its
  // datasheet allows no access in the cycle before or after a change of its
  // BIST select, so a select seen from one cycle before to one cycle after
  // that edge discards the window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_previous <= 1'b0;
      last_read <= 1'b0;
    end else begin
      bist_previous <= bist_active;
      last_read <= read_valid & (read_beat == LAST_BEAT);
    end
  end

  // Keep the sequence number for the tag of the last read
  always_ff @(posedge clk) begin
    if (read_valid && read_beat == LAST_BEAT) begin
      window_sequence_last <= window_sequence;
    end
  end

  assign window_discard = bist_active | discard_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_seen <= 1'b0;
    end else begin
      if (read_valid && read_beat == '0) begin
        discard_seen <= bist_active | bist_previous;
      end else begin
        discard_seen <= window_discard;
      end
    end
  end

  // Tag the window at its last read
  always_ff @(posedge clk) begin
    if (last_read) begin
      beat_tag <= {window_discard, window_sequence_last};
    end
  end

  // Delay the beat to meet the captured gain word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      macro_valid <= read_valid;
      beat_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_beat <= read_beat;
    macro_raw <= read_raw;
    macro_read <= read_made;
    beat_index <= macro_beat;
    beat_raw <= macro_raw;
    beat_read <= macro_read;
  end

  assign busy = window_open | read_valid | macro_valid | beat_valid;

endmodule
