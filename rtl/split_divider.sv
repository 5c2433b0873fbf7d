// Share divider

module split_divider
  import macroom_pkg::*;
#(
  parameter int CYCLES = 6
)
(
  input  logic                  clk,
  input  logic                  scan_en,

  // Bit k is set k cycles after slot 3 of a window entered
  input  logic [SLOTS+CYCLES-1:0] first_delay,

  // Operands, one slot a cycle in the order 3, 2, 1, 0
  input  logic [ENERGY_W-1:0]   energy,
  input  logic [ENERGY_W:0]     other,
  input  logic [ENERGY_W+2:0]   divisor,

  // floor(energy * other / divisor), CYCLES cycles after the operands
  output logic [ENERGY_W-1:0]   quotient
);

  localparam int LATER = SLOTS - 1;
  localparam int OTHER_W = ENERGY_W + 1;
  localparam int DIVISOR_W = ENERGY_W + 3;
  localparam int PRODUCT_W = ENERGY_W + OTHER_W;
  localparam int QUOTIENT_W = ENERGY_W;

  // Find three quotient bits in each of the five cycles after the product
  // and the last bit in the cycle that drives the output
  localparam int MIDDLE_STEPS = 3;
  localparam int LAST_STEPS = 1;

  // The remainder stays below the divisor, so it has the divisor's width
  function automatic logic [DIVISOR_W+QUOTIENT_W-1:0] divide_step(
    input logic [DIVISOR_W-1:0]  remainder,
    input logic [QUOTIENT_W-1:0] bits,
    input logic [DIVISOR_W-1:0]  divisor_value
  );
    logic [DIVISOR_W:0]   widened;
    logic [DIVISOR_W+1:0] difference;
    logic                 fits;

    widened = {remainder, bits[QUOTIENT_W-1]};
    difference = {1'b0, widened} - {2'b00, divisor_value};
    fits = ~difference[DIVISOR_W+1];
    if (fits) begin
      divide_step = {difference[DIVISOR_W-1:0], bits[QUOTIENT_W-2:0], 1'b1};
    end else begin
      divide_step = {widened[DIVISOR_W-1:0], bits[QUOTIENT_W-2:0], 1'b0};
    end
  endfunction

  // Form the products of slots 3, 2 and 1. Each is read only by its state
  // register in the next cycle.
  logic [PRODUCT_W-1:0] product_q;
  logic                 product_load;
  logic                 clk_product;

  assign product_load = |first_delay[LATER-1:0];

  clock_gate u_gate_product (
    .clk(clk),
    .enable(product_load),
    .test_enable(scan_en),
    .gated_clk(clk_product)
  );

  always_ff @(posedge clk_product) begin
    product_q <= PRODUCT_W'(energy) * PRODUCT_W'(other);
  end

  // Keep the divisor of slots 3, 2 and 1 by slot number. The next window
  // replaces it three cycles after the slot's quotient is out.
  logic [LATER:1][DIVISOR_W-1:0] divisor_q;

  for (genvar slot = 1; slot <= LATER; slot++) begin : g_divisor
    logic                 clk_divisor;
    logic [DIVISOR_W-1:0] held_divisor_q;

    clock_gate u_gate_divisor (
      .clk(clk),
      .enable(first_delay[LATER-slot]),
      .test_enable(scan_en),
      .gated_clk(clk_divisor)
    );

    always_ff @(posedge clk_divisor) begin
      held_divisor_q <= divisor;
    end

    assign divisor_q[slot] = held_divisor_q;
  end

  // Slot 0 is never divided, so its divisor is its own other-view energy and
  // the quotient is its energy. A zero divisor gives all ones, as the steps do.
  logic [QUOTIENT_W-1:0] plain_q;
  logic                  clk_plain;

  clock_gate u_gate_plain (
    .clk(clk),
    .enable(first_delay[LATER]),
    .test_enable(scan_en),
    .gated_clk(clk_plain)
  );

  always_ff @(posedge clk_plain) begin
    plain_q <= (other == '0) ? '1 : energy;
  end

  // Divide slots 3, 2 and 1 each in a state register of its own, which starts
  // from the product in the cycle after it and steps until the last stage
  // reads it.
  // The bits vector holds the dividend bits still to come above the quotient bits already found.
  logic [DIVISOR_W+QUOTIENT_W-1:0]          product_state;
  logic [LATER:1][DIVISOR_W+QUOTIENT_W-1:0] state_q;
  logic [LATER:1][DIVISOR_W+QUOTIENT_W-1:0] next_state;

  assign product_state = {DIVISOR_W'(product_q[PRODUCT_W-1:QUOTIENT_W]), product_q[QUOTIENT_W-1:0]};

  always_comb begin
    for (int slot = 1; slot <= LATER; slot++) begin
      next_state[slot] = first_delay[1+LATER-slot] ? product_state : state_q[slot];
      for (int step = 0; step < MIDDLE_STEPS; step++) begin
        next_state[slot] = divide_step(next_state[slot][DIVISOR_W+QUOTIENT_W-1:QUOTIENT_W],
                                       next_state[slot][QUOTIENT_W-1:0], divisor_q[slot]);
      end
    end
  end

  for (genvar slot = 1; slot <= LATER; slot++) begin : g_state
    logic                              state_load;
    logic                              clk_state;
    logic [DIVISOR_W+QUOTIENT_W-1:0]   held_state_q;

    assign state_load = |first_delay[CYCLES+LATER-slot-1:1+LATER-slot];

    clock_gate u_gate_state (
      .clk(clk),
      .enable(state_load),
      .test_enable(scan_en),
      .gated_clk(clk_state)
    );

    always_ff @(posedge clk_state) begin
      held_state_q <= next_state[slot];
    end

    assign state_q[slot] = held_state_q;
  end

  // Last quotient bit of the slot in the last stage. Slot 0 goes through the
  // same steps with a divisor of 1 and its quotient as the dividend bits.
  logic [DIVISOR_W+QUOTIENT_W-1:0] last_state;
  logic [DIVISOR_W-1:0]            last_divisor;

  always_comb begin
    last_state = {DIVISOR_W'(0), plain_q[LAST_STEPS-1:0], plain_q[QUOTIENT_W-1:LAST_STEPS]};
    last_divisor = DIVISOR_W'(1);
    for (int slot = 1; slot <= LATER; slot++) begin
      if (first_delay[CYCLES+LATER-slot]) begin
        last_state = state_q[slot];
        last_divisor = divisor_q[slot];
      end
    end
    for (int step = 0; step < LAST_STEPS; step++) begin
      last_state = divide_step(last_state[DIVISOR_W+QUOTIENT_W-1:QUOTIENT_W],
                               last_state[QUOTIENT_W-1:0], last_divisor);
    end
  end

  assign quotient = last_state[QUOTIENT_W-1:0];

endmodule
