// One output buffer cell per lane pin, the same type for data and clock
module scmp_output_buffer #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar index = 0; index < WIDTH; index++) begin : g_buffer
    BUFx4_ASAP7_75t_L u_buffer (
      .A(data_in[index]),
      .Y(data_out[index])
    );
  end

endmodule
