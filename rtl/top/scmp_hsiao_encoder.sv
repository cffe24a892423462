// Hsiao (72,64) check byte of one 64-bit word
module scmp_hsiao_encoder (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  import scmp_pkg::*;

  typedef logic [7:0][63:0] row_masks_t;

  function automatic row_masks_t row_masks();
    row_masks_t masks;
    for (int check_bit = 0; check_bit < 8; check_bit++) begin
      masks[check_bit] = hsiao_row_mask(check_bit);
    end
    return masks;
  endfunction

  // Masks are constants, so the check bits map to plain XOR trees.
  localparam row_masks_t ROW_MASKS = row_masks();

  always_comb begin
    for (int check_bit = 0; check_bit < 8; check_bit++) begin
      check[check_bit] = ^(data & ROW_MASKS[check_bit]);
    end
  end

endmodule
