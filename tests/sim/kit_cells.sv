// Zero-delay models of the kit cells that the RTL instantiates, for local
// simulation only; the sign-off bench takes its own models from the kit.
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module HB1xp67_ASAP7_75t_L (
  output logic Y,
  input  logic A
);

  assign Y = A;

endmodule

module BUFx4_ASAP7_75t_L (
  output logic Y,
  input  logic A
);

  assign Y = A;

endmodule
