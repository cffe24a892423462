// Two-stage synchronizer of a Gray-coded pointer, one bit changes per step
module scmp_sync_gray #(
  parameter int WIDTH = 4
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    scmp_sync_bit #(
      .RESET_VALUE(1'b0)
    ) u_sync (
      .clock(clock),
      .reset_n(reset_n),
      .data_in(data_in[index]),
      .data_out(data_out[index])
    );
  end

endmodule
