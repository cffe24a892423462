// Delay of the forwarded clock, matched to the lane flops' clock-to-output
module scmp_forward_clock #(
  parameter int STAGES = 2
) (
  input  logic clock_in,
  output logic clock_out
);

  // Two hold buffers give about 60 ps at the slow corner, close to the lane
  // flop's clock-to-output. The flow keeps these cells as placed here.
  logic [STAGES:0] chain;

  assign chain[0] = clock_in;

  for (genvar index = 0; index < STAGES; index++) begin : g_delay
    HB1xp67_ASAP7_75t_L u_delay (
      .A(chain[index]),
      .Y(chain[index+1])
    );
  end

  assign clock_out = chain[STAGES];

endmodule
