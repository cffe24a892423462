// Tile CRC-32, two pixels a cycle.
// The CRC is linear, so the data's share of each step is formed one stage
// ahead and the loop only folds the state forward by 64 zero bits and adds it.
// Both are written as parity over constant masks, so that each output bit
// becomes one balanced XOR tree.
module scmp_writeback_crc (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic [63:0] word,
  output logic [31:0] crc
);

  import scmp_pkg::*;

  typedef logic [31:0][63:0] data_masks_t;
  typedef logic [31:0][31:0] state_masks_t;

  function automatic data_masks_t data_masks();
    data_masks_t masks;
    logic [31:0] column;
    for (int index = 0; index < 64; index++) begin
      column = crc32_step64(32'h0, 64'h1 << index);
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        masks[bit_index][index] = column[bit_index];
      end
    end
    return masks;
  endfunction

  function automatic state_masks_t state_masks();
    state_masks_t masks;
    logic [31:0] column;
    for (int index = 0; index < 32; index++) begin
      column = crc32_step64(32'h1 << index, 64'h0);
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        masks[bit_index][index] = column[bit_index];
      end
    end
    return masks;
  endfunction

  localparam data_masks_t DATA_MASKS = data_masks();
  localparam state_masks_t STATE_MASKS = state_masks();
  localparam logic [31:0] INITIAL_FOLDED = crc32_step64(CRC_INITIAL, 64'h0);

  logic        term_valid;
  logic        term_first;
  logic [31:0] data_share;
  logic [31:0] data_term;
  logic [31:0] state;
  logic [31:0] state_share;
  logic [31:0] state_folded;

  // data share
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      data_share[bit_index] = ^(word & DATA_MASKS[bit_index]);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= word_valid;
    end
  end

  always_ff @(posedge clock) begin
    term_first <= word_first;
    data_term <= data_share;
  end

  // one-cycle loop
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      state_share[bit_index] = ^(state & STATE_MASKS[bit_index]);
    end
  end

  assign state_folded = term_first ? INITIAL_FOLDED : state_share;

  always_ff @(posedge clock) begin
    if (term_valid) begin
      state <= state_folded ^ data_term;
    end
  end

  assign crc = ~state;

endmodule
