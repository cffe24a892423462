// Lane flops and forwarded clock at the north edge
// Every lane output leaves a flop clocked by pix_clk, and fwd_clk is pix_clk
// itself through a clock gate and a delay matched to the flops'
// clock-to-output, so lane and clock leave through one buffer type each.
module scmp_lane_output (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic [59:0] pixel_next,
  input  logic        de_next,
  input  logic        hs_next,
  input  logic        vs_next,

  output logic [59:0] lane_pixel,
  output logic        lane_de,
  output logic        lane_hs,
  output logic        lane_vs,
  output logic        fwd_clk
);

  logic [59:0] pixel_q;
  logic        de_q;
  logic        hs_q;
  logic        vs_q;
  logic        gate_enable;
  logic        gated_clock;
  logic        delayed_clock;

  // lane flops
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pixel_q <= 60'd0;
      de_q <= 1'b0;
      hs_q <= 1'b0;
      vs_q <= 1'b0;
    end else begin
      pixel_q <= pixel_next;
      de_q <= de_next;
      hs_q <= hs_next;
      vs_q <= vs_next;
    end
  end

  // forwarded clock, held low while the pixel side is in reset
  always_ff @(posedge clock) begin
    gate_enable <= reset_n;
  end

  scmp_clock_gate u_gate (
    .clock_in(clock),
    .enable(gate_enable),
    .test_enable(scan_enable),
    .clock_out(gated_clock)
  );

  scmp_forward_clock u_delay (
    .clock_in(gated_clock),
    .clock_out(delayed_clock)
  );

  // pin buffers
  scmp_output_buffer #(
    .WIDTH(64)
  ) u_buffer (
    .data_in({delayed_clock, vs_q, hs_q, de_q, pixel_q}),
    .data_out({fwd_clk, lane_vs, lane_hs, lane_de, lane_pixel})
  );

endmodule
