// Hsiao (72,64) decoder of one 64-bit word, two register stages.
// The first stage forms the syndrome, the second matches it against the
// columns, flips the data bit and flags the word.
module scmp_hsiao_decoder (
  input  logic        clock,
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected_data,
  output logic        corrected,
  output logic        uncorrectable
);

  import scmp_pkg::*;

  typedef logic [63:0][7:0] columns_t;

  function automatic columns_t columns();
    columns_t table_value;
    for (int index = 0; index < 64; index++) begin
      table_value[index] = hsiao_column(index);
    end
    return table_value;
  endfunction

  localparam columns_t COLUMNS = columns();

  logic [7:0]  recomputed;
  logic [63:0] data_stage;
  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic [7:0]  check_bit_match;
  logic        any_match;

  // syndrome
  scmp_hsiao_encoder u_encoder (
    .data(data),
    .check(recomputed)
  );

  always_ff @(posedge clock) begin
    data_stage <= data;
    syndrome <= recomputed ^ check;
  end

  // column match
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      flip[index] = syndrome == COLUMNS[index];
    end
    for (int index = 0; index < 8; index++) begin
      check_bit_match[index] = syndrome == 8'(1 << index);
    end
  end

  assign any_match = (|flip) | (|check_bit_match);

  // correction
  always_ff @(posedge clock) begin
    corrected_data <= data_stage ^ flip;
    corrected <= any_match;
    uncorrectable <= (syndrome != 8'h00) & ~any_match;
  end

endmodule
