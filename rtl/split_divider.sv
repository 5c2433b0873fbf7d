// Share divider

module split_divider
  import macroom_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Operands, one division a cycle
  input  logic [ENERGY_W-1:0]   energy,
  input  logic [ENERGY_W:0]     other,
  input  logic [ENERGY_W+2:0]   divisor,

  // floor(energy * other / divisor), six cycles after the operands
  output logic [ENERGY_W-1:0]   quotient
);

  localparam int OTHER_W = ENERGY_W + 1;
  localparam int DIVISOR_W = ENERGY_W + 3;
  localparam int PRODUCT_W = ENERGY_W + OTHER_W;
  localparam int QUOTIENT_W = ENERGY_W;
  localparam int LOW_W = 9;
  localparam int HIGH_W = OTHER_W - LOW_W;

  // Find two quotient bits in the cycle of the product sum, three in each
  // middle stage and two in the cycle that drives the output
  localparam int FIRST_STEPS = 2;
  localparam int MIDDLE_STEPS = 3;
  localparam int LAST_STEPS = 2;
  localparam int MIDDLE_STAGES = (QUOTIENT_W - FIRST_STEPS - LAST_STEPS) / MIDDLE_STEPS;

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

  // Partial products
  logic [ENERGY_W+HIGH_W-1:0] product_high_q;
  logic [ENERGY_W+LOW_W-1:0]  product_low_q;
  logic [DIVISOR_W-1:0]       product_divisor_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high_q <= '0;
      product_low_q <= '0;
      product_divisor_q <= '0;
    end else begin
      product_high_q <= energy * other[OTHER_W-1:LOW_W];
      product_low_q <= energy * other[LOW_W-1:0];
      product_divisor_q <= divisor;
    end
  end

  // Add the partial products and find the first quotient bits.
  // The bits vector holds the dividend bits still to come above the quotient bits already found.
  logic [PRODUCT_W-1:0]                   product;
  logic [DIVISOR_W+QUOTIENT_W-1:0]        first_state;

  always_comb begin
    product = {product_high_q, LOW_W'(0)} + PRODUCT_W'(product_low_q);
    first_state = {DIVISOR_W'(product[PRODUCT_W-1:QUOTIENT_W]), product[QUOTIENT_W-1:0]};
    for (int step = 0; step < FIRST_STEPS; step++) begin
      first_state = divide_step(first_state[DIVISOR_W+QUOTIENT_W-1:QUOTIENT_W],
                                first_state[QUOTIENT_W-1:0], product_divisor_q);
    end
  end

  // Middle stages
  logic [DIVISOR_W+QUOTIENT_W-1:0] state_q   [MIDDLE_STAGES+1];
  logic [DIVISOR_W-1:0]            divisor_q [MIDDLE_STAGES+1];
  logic [DIVISOR_W+QUOTIENT_W-1:0] next_state [MIDDLE_STAGES];

  always_comb begin
    for (int stage = 0; stage < MIDDLE_STAGES; stage++) begin
      next_state[stage] = state_q[stage];
      for (int step = 0; step < MIDDLE_STEPS; step++) begin
        next_state[stage] = divide_step(next_state[stage][DIVISOR_W+QUOTIENT_W-1:QUOTIENT_W],
                                        next_state[stage][QUOTIENT_W-1:0], divisor_q[stage]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= MIDDLE_STAGES; stage++) begin
        state_q[stage] <= '0;
        divisor_q[stage] <= '0;
      end
    end else begin
      state_q[0] <= first_state;
      divisor_q[0] <= product_divisor_q;
      for (int stage = 1; stage <= MIDDLE_STAGES; stage++) begin
        state_q[stage] <= next_state[stage-1];
        divisor_q[stage] <= divisor_q[stage-1];
      end
    end
  end

  // Last quotient bits
  logic [DIVISOR_W+QUOTIENT_W-1:0] last_state;

  always_comb begin
    last_state = state_q[MIDDLE_STAGES];
    for (int step = 0; step < LAST_STEPS; step++) begin
      last_state = divide_step(last_state[DIVISOR_W+QUOTIENT_W-1:QUOTIENT_W],
                               last_state[QUOTIENT_W-1:0], divisor_q[MIDDLE_STAGES]);
    end
  end

  assign quotient = last_state[QUOTIENT_W-1:0];

endmodule
