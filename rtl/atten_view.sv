// Attenuation correction of one view

module atten_view
  import macroom_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Slot stream, with the next view's centroid as the position
  input  logic                    slot_valid,
  input  logic                    present,
  input  logic [CENTROID_W-1:0]   centroid,
  input  logic [CENTROID_W-1:0]   position,

  // Split energy of the same slot, six cycles later
  input  logic [ENERGY_W-1:0]     share,

  // Table read, requested two cycles after the slot and returned three cycles later
  output logic                    dp_read,
  output logic [8:0]              dp_addr,
  input  logic [31:0]             rdata,

  // Corrected energy, eight cycles after the slot
  output logic [ENERGY_W-1:0]     corrected
);

  localparam int ADDRESS_W = 9;
  localparam int FRACTION_W = 5;
  localparam int BINS = 14;
  localparam int BIN_WIDTH = 21;
  localparam int WEIGHT_W = 21;
  localparam int PRODUCT_W = ENERGY_W + WEIGHT_W;
  localparam int ROUND_SHIFT = 18;
  localparam int READ_CYCLES = 3;

  // Find the bin and fraction of the position.
  // floor(p * 781 / 2^14) equals floor(p / 21) for every 9-bit p.
  logic [CENTROID_W+9:0]    scaled_position;
  logic [FRACTION_W-1:0]    bin;
  logic [FRACTION_W-1:0]    fraction;
  logic [ADDRESS_W-1:0]     address;

  always_comb begin
    scaled_position = (CENTROID_W+10)'(position) * (CENTROID_W+10)'(781);
    bin = FRACTION_W'(scaled_position >> 14);
    fraction = FRACTION_W'(position - CENTROID_W'(bin) * CENTROID_W'(BIN_WIDTH));
    address = ADDRESS_W'(centroid >> 3) * ADDRESS_W'(BINS) + ADDRESS_W'(bin);
  end

  // Register the address, then the request that drives the RAM pins. An
  // empty slot makes no read, and the stages behind the table then keep
  // their last value for it. The output register sends no field of an
  // empty slot.
  logic                      address_valid_q;
  logic [ADDRESS_W-1:0]      address_q;
  logic                      read_q;
  logic [ADDRESS_W-1:0]      read_address_q;
  logic [READ_CYCLES+1:0][FRACTION_W-1:0] fraction_q;
  logic [READ_CYCLES+2:1]    fetch_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid_q <= 1'b0;
      read_q <= 1'b0;
      fetch_q <= '0;
    end else begin
      address_valid_q <= slot_valid & present;
      read_q <= address_valid_q;
      fetch_q <= {fetch_q[READ_CYCLES+1:1], read_q};
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
    read_address_q <= address_q;
    fraction_q <= {fraction_q[READ_CYCLES:0], fraction};
  end

  assign dp_read = read_q;
  assign dp_addr = read_address_q;

  // Interpolate the factor, max(0, 16 * factor + slope * fraction)
  logic [15:0]               factor;
  logic signed [15:0]        slope;
  logic signed [21:0]        slope_term;
  logic signed [21:0]        weight_sum;
  logic [WEIGHT_W-1:0]       weight;
  logic [WEIGHT_W-1:0]       weight_q;

  always_comb begin
    factor = rdata[31:16];
    slope = $signed(rdata[15:0]);
    slope_term = slope * $signed({1'b0, fraction_q[READ_CYCLES+1]});
    weight_sum = $signed({2'b00, factor, 4'b0000}) + slope_term;
    weight = weight_sum[21] ? '0 : weight_sum[WEIGHT_W-1:0];
  end

  // Take the weight in the cycle after the read data register loads
  logic clk_weight;

  clock_gate u_gate_weight (
    .clk(clk),
    .enable(fetch_q[READ_CYCLES]),
    .test_enable(scan_en),
    .gated_clk(clk_weight)
  );

  always_ff @(posedge clk_weight) begin
    weight_q <= weight;
  end

  // Multiply, keeping the bits from the rounding bit up to the saturation
  // limit and a flag for any bit above it
  logic [PRODUCT_W-1:0]  product;
  logic [ENERGY_W:0]     product_q;
  logic                  product_over_q;
  logic                  clk_product;

  assign product = share * weight_q;

  clock_gate u_gate_product (
    .clk(clk),
    .enable(fetch_q[READ_CYCLES+1]),
    .test_enable(scan_en),
    .gated_clk(clk_product)
  );

  always_ff @(posedge clk_product) begin
    product_q <= product[ROUND_SHIFT+ENERGY_W-1:ROUND_SHIFT-1];
    product_over_q <= |product[PRODUCT_W-1:ROUND_SHIFT+ENERGY_W];
  end

  // Round half up and saturate. An all-ones product_q rounds up to 65536,
  // so it saturates as well.
  logic [ENERGY_W-1:0]   corrected_value;
  logic [ENERGY_W-1:0]   corrected_q;
  logic                  clk_corrected;

  always_comb begin
    if (product_over_q || (&product_q)) begin
      corrected_value = '1;
    end else begin
      corrected_value = ENERGY_W'((product_q + 1'b1) >> 1);
    end
  end

  clock_gate u_gate_corrected (
    .clk(clk),
    .enable(fetch_q[READ_CYCLES+2]),
    .test_enable(scan_en),
    .gated_clk(clk_corrected)
  );

  always_ff @(posedge clk_corrected) begin
    corrected_q <= corrected_value;
  end

  assign corrected = corrected_q;

endmodule
