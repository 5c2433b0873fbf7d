// Shared peak energy split

module energy_split
  import macroom_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Winners from the selector, slot 0 first, two cycles apart
  input  logic                                   in_valid,
  input  logic [TAG_W-1:0]                       in_tag,
  input  logic [1:0]                             in_slot,
  input  logic                                   in_present,
  input  logic [VIEWS-1:0][PEAK_INDEX_W-1:0]     in_index,
  input  logic [VIEWS-1:0][ENERGY_W-1:0]         in_energy,
  input  logic [VIEWS-1:0][CENTROID_W-1:0]       in_centroid,

  // Slot stream in output order 3, 2, 1, 0, from the cycle after the last winner
  output logic                                   slot_valid,
  output logic                                   slot_last,
  output logic [TAG_W-1:0]                       slot_tag,
  output logic                                   slot_present,
  output logic [VIEWS-1:0][CENTROID_W-1:0]       slot_centroid,
  output logic [VIEWS-1:0]                       slot_shared,

  // Split energies of the same slots, six cycles after the slot stream
  output logic [VIEWS-1:0][ENERGY_W-1:0]         share,

  output logic                                   busy
);

  localparam int OTHER_W = ENERGY_W + 1;
  localparam int DIVISOR_W = ENERGY_W + 3;
  localparam int GROUP_SUM_W = OTHER_W + 2;
  localparam int LATER = SLOTS - 1;
  localparam int DIVIDER_CYCLES = 6;

  // Hold slots 0 to 2 until they enter the stream. Slot 3 enters as it arrives.
  logic [LATER-1:0]                                 store_present_q;
  logic [LATER-1:0][VIEWS-1:0][PEAK_INDEX_W-1:0]    store_index_q;
  logic [LATER-1:0][VIEWS-1:0][ENERGY_W-1:0]        store_energy_q;
  logic [LATER-1:0][VIEWS-1:0][CENTROID_W-1:0]      store_centroid_q;

  // Slot 0 enters after the selector has moved on, so keep what it needs of
  // slot 3. Slot 0 is never divided, so the energies of slot 3 are not kept.
  logic                                             last_present_q;
  logic [VIEWS-1:0][PEAK_INDEX_W-1:0]               last_index_q;

  for (genvar slot = 0; slot < LATER; slot++) begin : g_store
    logic                                store_load;
    logic                                clk_store;
    logic                                held_present_q;
    logic [VIEWS-1:0][PEAK_INDEX_W-1:0]  held_index_q;
    logic [VIEWS-1:0][ENERGY_W-1:0]      held_energy_q;
    logic [VIEWS-1:0][CENTROID_W-1:0]    held_centroid_q;

    assign store_load = in_valid && in_slot == 2'(slot);

    clock_gate u_gate_store (
      .clk(clk),
      .enable(store_load),
      .test_enable(scan_en),
      .gated_clk(clk_store)
    );

    always_ff @(posedge clk_store) begin
      held_present_q <= in_present;
      held_index_q <= in_index;
      held_energy_q <= in_energy;
      held_centroid_q <= in_centroid;
    end

    assign store_present_q[slot] = held_present_q;
    assign store_index_q[slot] = held_index_q;
    assign store_energy_q[slot] = held_energy_q;
    assign store_centroid_q[slot] = held_centroid_q;
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_slot == 2'(LATER)) begin
      last_present_q <= in_present;
      last_index_q <= in_index;
    end
  end

  // Enter slot 3 with its winner, then slots 2, 1 and 0. Bit k of the
  // chain is set k cycles after slot 3 entered.
  logic                             entry_first;
  logic [LATER+DIVIDER_CYCLES:1]    entry_q;
  logic             entry_valid;
  logic [1:0]       entry_slot;

  assign entry_first = in_valid & (in_slot == 2'(LATER));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_q <= '0;
    end else begin
      entry_q <= {entry_q[LATER+DIVIDER_CYCLES-1:1], entry_first};
    end
  end

  always_comb begin
    entry_valid = entry_first;
    entry_slot = 2'(LATER);
    for (int position = 1; position <= LATER; position++) begin
      entry_valid = entry_valid | entry_q[position];
      if (entry_q[position]) begin
        entry_slot = 2'(LATER - position);
      end
    end
  end

  // Every slot of the window as seen during the entry cycles
  logic [SLOTS-1:0]                                 slot_present_all;
  logic [SLOTS-1:0][VIEWS-1:0][PEAK_INDEX_W-1:0]    slot_index_all;
  logic [SLOTS-1:0][VIEWS-1:0][ENERGY_W-1:0]        slot_energy_all;
  logic [SLOTS-1:0][VIEWS-1:0][CENTROID_W-1:0]      slot_centroid_all;

  assign slot_present_all = {entry_first ? in_present : last_present_q, store_present_q};
  assign slot_index_all = {entry_first ? in_index : last_index_q, store_index_q};
  assign slot_energy_all = {in_energy, store_energy_q};
  assign slot_centroid_all = {in_centroid, store_centroid_q};

  // Data of the entering slot
  logic                                 entry_present;
  logic [VIEWS-1:0][ENERGY_W-1:0]       entry_energy;
  logic [VIEWS-1:0][CENTROID_W-1:0]     entry_centroid;

  assign entry_present = slot_present_all[entry_slot];
  assign entry_energy = slot_energy_all[entry_slot];
  assign entry_centroid = slot_centroid_all[entry_slot];

  // Find the sharing group of the entering slot in each view. A slot with an
  // earlier member is divided. Otherwise it keeps the energy less the shares of
  // its later members, which leave before it.
  logic [VIEWS-1:0]                       divided;
  logic [VIEWS-1:0]                       shared;
  logic [VIEWS-1:0][LATER-1:0]            later_mask;
  logic [VIEWS-1:0][OTHER_W-1:0]          other;
  logic [VIEWS-1:0][DIVISOR_W-1:0]        divisor;

  always_comb begin
    for (int view = 0; view < VIEWS; view++) begin
      logic [SLOTS-1:0]       member;
      logic [GROUP_SUM_W-1:0] group_sum;
      logic                   later;

      group_sum = '0;
      divided[view] = 1'b0;
      later = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        member[slot] = entry_present & slot_present_all[slot]
                     & (slot_index_all[slot][view] == slot_index_all[entry_slot][view]);
        group_sum = group_sum
                  + GROUP_SUM_W'({ENERGY_W{member[slot]}} & slot_energy_all[slot][(view + 1) % VIEWS])
                  + GROUP_SUM_W'({ENERGY_W{member[slot]}} & slot_energy_all[slot][(view + 2) % VIEWS]);
        if (2'(slot) < entry_slot) begin
          divided[view] = divided[view] | member[slot];
        end
        if (2'(slot) > entry_slot) begin
          later = later | member[slot];
        end
      end
      shared[view] = divided[view] | later;

      for (int distance = 1; distance <= LATER; distance++) begin
        later_mask[view][distance-1] = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (32'(entry_slot) + distance == slot) begin
            later_mask[view][distance-1] = member[slot] & ~divided[view];
          end
        end
      end

      // An undivided slot divides by its own other-view energy, so the quotient is its energy
      other[view] = OTHER_W'(entry_energy[(view + 1) % VIEWS]) + OTHER_W'(entry_energy[(view + 2) % VIEWS]);
      divisor[view] = divided[view] ? DIVISOR_W'(group_sum) : DIVISOR_W'(other[view]);
    end
  end

  // Dividers
  logic [VIEWS-1:0][ENERGY_W-1:0] quotient;

  for (genvar view = 0; view < VIEWS; view++) begin : g_view
    split_divider #(
      .CYCLES(DIVIDER_CYCLES)
    ) u_divider (
      .clk(clk),
      .scan_en(scan_en),
      .first_delay({entry_q, entry_first}),
      .energy(entry_energy[view]),
      .other(other[view]),
      .divisor(divisor[view]),
      .quotient(quotient[view])
    );
  end

  // Slot stream register
  logic                                 slot_last_q;
  logic [TAG_W-1:0]                     slot_tag_q;
  logic                                 slot_present_q;
  logic [VIEWS-1:0][CENTROID_W-1:0]     slot_centroid_q;
  logic [VIEWS-1:0]                     slot_shared_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_last_q <= 1'b0;
    end else begin
      slot_last_q <= entry_valid & (entry_slot == 2'd0);
    end
  end

  // The attenuation units and the output register read the stream only in
  // the cycle after an entry
  logic clk_stream;

  clock_gate u_gate_stream (
    .clk(clk),
    .enable(entry_valid),
    .test_enable(scan_en),
    .gated_clk(clk_stream)
  );

  always_ff @(posedge clk_stream) begin
    slot_present_q <= entry_present;
    slot_centroid_q <= entry_centroid;
    slot_shared_q <= shared;
  end

  // Take the window tag with slot 3, while the selector still holds it
  always_ff @(posedge clk) begin
    if (entry_first) begin
      slot_tag_q <= in_tag;
    end
  end

  // Keep the masks of slots 2, 1 and 0 by slot number, only as wide as the
  // later slots that each can have. The next window writes a slot's mask
  // three cycles after the dividers have finished with it.
  logic [LATER-1:0][VIEWS-1:0][LATER-1:0] stored_mask;

  for (genvar slot = 0; slot < LATER; slot++) begin : g_mask
    logic [VIEWS-1:0][LATER-slot-1:0] mask_q;
    logic                             mask_load;

    assign mask_load = entry_valid && entry_slot == 2'(slot);

    // Gate only the masks wide enough to pay for a gate
    if (VIEWS * (LATER - slot) >= 8) begin : g_gated
      logic clk_mask;

      clock_gate u_gate_mask (
        .clk(clk),
        .enable(mask_load),
        .test_enable(scan_en),
        .gated_clk(clk_mask)
      );

      always_ff @(posedge clk_mask) begin
        for (int view = 0; view < VIEWS; view++) begin
          mask_q[view] <= later_mask[view][LATER-slot-1:0];
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (mask_load) begin
          for (int view = 0; view < VIEWS; view++) begin
            mask_q[view] <= later_mask[view][LATER-slot-1:0];
          end
        end
      end
    end

    for (genvar view = 0; view < VIEWS; view++) begin : g_view
      assign stored_mask[slot][view] = LATER'(mask_q[view]);
    end
  end

  // Pick the mask of the slot leaving the dividers. Slot 3 has no later members.
  logic [VIEWS-1:0][LATER-1:0] share_mask;

  always_comb begin
    share_mask = '0;
    for (int slot = 0; slot < LATER; slot++) begin
      if (entry_q[DIVIDER_CYCLES+LATER-slot]) begin
        share_mask = stored_mask[slot];
      end
    end
  end

  // Subtract the shares of the later members, kept latest first
  logic [LATER-1:0][VIEWS-1:0][ENERGY_W-1:0] history_q;
  logic [VIEWS-1:0][ENERGY_W-1:0]           next_share;

  always_comb begin
    for (int view = 0; view < VIEWS; view++) begin
      logic [ENERGY_W-1:0] later_total;

      later_total = '0;
      for (int distance = 0; distance < LATER; distance++) begin
        later_total = later_total + ({ENERGY_W{share_mask[view][distance]}} & history_q[distance][view]);
      end
      next_share[view] = quotient[view] - later_total;
    end
  end

  // Shift the shares only while slots leave the dividers. Outside that span
  // the masks keep every older entry out of the subtraction.
  logic history_load;
  logic clk_history;

  assign history_load = |entry_q[DIVIDER_CYCLES+LATER:DIVIDER_CYCLES];

  clock_gate u_gate_history (
    .clk(clk),
    .enable(history_load),
    .test_enable(scan_en),
    .gated_clk(clk_history)
  );

  always_ff @(posedge clk_history) begin
    history_q <= {history_q[LATER-2:0], next_share};
  end

  assign slot_valid = |entry_q[SLOTS:1];
  assign slot_last = slot_last_q;
  assign slot_tag = slot_tag_q;
  assign slot_present = slot_present_q;
  assign slot_centroid = slot_centroid_q;
  assign slot_shared = slot_shared_q;
  assign share = history_q[0];
  assign busy = in_valid | entry_first | (|entry_q);

endmodule
