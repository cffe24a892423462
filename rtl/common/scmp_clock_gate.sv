// Integrated clock gate, LVT as the clock tree
module scmp_clock_gate (
  input  logic clock_in,
  input  logic enable,
  input  logic test_enable,
  output logic clock_out
);

  ICGx2_ASAP7_75t_L u_gate (
    .CLK(clock_in),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(clock_out)
  );

endmodule
