// Blend of both layers over one background pixel
// Each component is out = (C*w + B*(256-w)) >> 8, computed as
// B + (((C - B) * w) >>> 8) in three stages: the subtract, two partial
// products split at bit 4 of the weight, and one add of B and both products.
// Layer 0 goes first, then layer 1 over its result. SIDEBAND bits travel with
// the pixel.
module scmp_blend_lane #(
  parameter int SIDEBAND = 1
) (
  input  logic                clock,
  input  logic [29:0]         background,
  input  logic [29:0]         colour0,
  input  logic [8:0]          weight0,
  input  logic [29:0]         colour1,
  input  logic [8:0]          weight1,
  input  logic [SIDEBAND-1:0] sideband_in,
  output logic [29:0]         result,
  output logic [SIDEBAND-1:0] sideband_out
);

  localparam int STAGES = 6;

  // The add works on (256*B + (C-B)*w) >> 4 modulo 2^14, which is exact
  // because the true result lies in 0..1023. The lower product's bits [3:0]
  // have nothing to add to and never carry, so they are dropped.
  function automatic logic [10:0] lower_product(input logic [10:0] difference, input logic [3:0] weight);
    logic signed [14:0] product;
    product = $signed(difference) * $signed({1'b0, weight});
    return 11'(product >>> 4);
  endfunction

  function automatic logic [13:0] upper_product(input logic [10:0] difference, input logic [4:0] weight);
    logic signed [13:0] product;
    product = $signed(difference) * $signed({1'b0, weight});
    return product;
  endfunction

  function automatic logic [9:0] product_sum(input logic [9:0] below, input logic [13:0] upper, input logic [10:0] lower);
    return 10'(({below, 4'b0000} + upper + {{3{lower[10]}}, lower}) >> 4);
  endfunction

  // layer 0 stages
  logic [32:0] difference0;
  logic [29:0] below0_a;
  logic [8:0]  weight0_a;
  logic [32:0] lower0;
  logic [41:0] upper0;
  logic [29:0] below0_b;
  logic [29:0] blended0;

  // layer 1 operands carried along
  logic [29:0] colour1_a;
  logic [29:0] colour1_b;
  logic [29:0] colour1_c;
  logic [8:0]  weight1_a;
  logic [8:0]  weight1_b;
  logic [8:0]  weight1_c;

  // layer 1 stages
  logic [32:0] difference1;
  logic [29:0] below1_a;
  logic [8:0]  weight1_d;
  logic [32:0] lower1;
  logic [41:0] upper1;
  logic [29:0] below1_b;

  logic [SIDEBAND-1:0] sideband [STAGES];

  // subtract
  always_ff @(posedge clock) begin
    for (int component = 0; component < 3; component++) begin
      difference0[11*component +: 11] <= {1'b0, colour0[10*component +: 10]} - {1'b0, background[10*component +: 10]};
    end
    below0_a <= background;
    weight0_a <= weight0;
    colour1_a <= colour1;
    weight1_a <= weight1;
  end

  // partial products
  always_ff @(posedge clock) begin
    for (int component = 0; component < 3; component++) begin
      lower0[11*component +: 11] <= lower_product(difference0[11*component +: 11], weight0_a[3:0]);
      upper0[14*component +: 14] <= upper_product(difference0[11*component +: 11], weight0_a[8:4]);
    end
    below0_b <= below0_a;
    colour1_b <= colour1_a;
    weight1_b <= weight1_a;
  end

  // add
  always_ff @(posedge clock) begin
    for (int component = 0; component < 3; component++) begin
      blended0[10*component +: 10] <= product_sum(below0_b[10*component +: 10], upper0[14*component +: 14], lower0[11*component +: 11]);
    end
    colour1_c <= colour1_b;
    weight1_c <= weight1_b;
  end

  // layer 1 subtract
  always_ff @(posedge clock) begin
    for (int component = 0; component < 3; component++) begin
      difference1[11*component +: 11] <= {1'b0, colour1_c[10*component +: 10]} - {1'b0, blended0[10*component +: 10]};
    end
    below1_a <= blended0;
    weight1_d <= weight1_c;
  end

  // layer 1 partial products
  always_ff @(posedge clock) begin
    for (int component = 0; component < 3; component++) begin
      lower1[11*component +: 11] <= lower_product(difference1[11*component +: 11], weight1_d[3:0]);
      upper1[14*component +: 14] <= upper_product(difference1[11*component +: 11], weight1_d[8:4]);
    end
    below1_b <= below1_a;
  end

  // layer 1 add
  always_ff @(posedge clock) begin
    for (int component = 0; component < 3; component++) begin
      result[10*component +: 10] <= product_sum(below1_b[10*component +: 10], upper1[14*component +: 14], lower1[11*component +: 11]);
    end
  end

  // sideband
  always_ff @(posedge clock) begin
    sideband[0] <= sideband_in;
    for (int index = 1; index < STAGES; index++) begin
      sideband[index] <= sideband[index-1];
    end
  end

  assign sideband_out = sideband[STAGES-1];

endmodule
