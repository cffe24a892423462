// Register delay line
module scmp_delay_line #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1,
  parameter logic RESET = 1'b0
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // packed, so that synthesis keeps one register name a stage and bit
  logic [STAGES-1:0][WIDTH-1:0] stage;

  for (genvar index = 0; index < STAGES; index++) begin : g_stage
    logic [WIDTH-1:0] source;

    if (index == 0) begin : g_first
      assign source = data_in;
    end else begin : g_next
      assign source = stage[index-1];
    end

    if (RESET) begin : g_reset
      always_ff @(posedge clock) begin
        if (!reset_n) begin
          stage[index] <= '0;
        end else begin
          stage[index] <= source;
        end
      end
    end else begin : g_plain
      always_ff @(posedge clock) begin
        stage[index] <= source;
      end
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
