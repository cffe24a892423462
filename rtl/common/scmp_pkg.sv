// Shared parameters and arithmetic of Saury-SCMP
package scmp_pkg;

  // partition size
  localparam int BLEND_LANES = 1;

  // link
  localparam int LINK_BG_DEPTH = 4;
  localparam int LINK_SIDE_DEPTH = 4;
  localparam int LINK_BG_WIDTH = 256;
  localparam int LINK_SIDE_WIDTH = 64;

  // frame geometry limits
  localparam int TILE_WIDTH = 128;
  localparam int TILE_HEIGHT = 64;
  localparam int MAX_TILES_PER_ROW = 30;
  localparam int MAX_LINES = 2160;
  localparam int TILE_BYTES = 36864;
  localparam int CHECK_OFFSET = 32768;

  // CRC-32 of IEEE 802.3, reflected
  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] CRC_INITIAL = 32'hFFFFFFFF;

  // region signature value where the layer is not shown
  localparam logic [31:0] REGION_BLANK = 32'hC0000000;

  // Absorbs 64 data bits, bit 0 first, as the byte-serial reflected CRC does.
  function automatic logic [31:0] crc32_step64(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] state;
    logic feedback;
    state = crc;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      feedback = state[0] ^ data[bit_index];
      state = state >> 1;
      if (feedback) begin
        state = state ^ CRC_POLYNOMIAL;
      end
    end
    return state;
  endfunction

  function automatic logic [31:0] crc32_step32(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] state;
    logic feedback;
    state = crc;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      feedback = state[0] ^ data[bit_index];
      state = state >> 1;
      if (feedback) begin
        state = state ^ CRC_POLYNOMIAL;
      end
    end
    return state;
  endfunction

  // Hsiao (72,64) column of data bit index: the 56 weight-3 bytes in
  // increasing order, then the 8 smallest weight-5 bytes.
  function automatic logic [7:0] hsiao_column(input int index);
    int found3;
    int found5;
    logic [7:0] column;
    found3 = 0;
    found5 = 0;
    column = 8'h00;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 3) begin
        if (found3 == index) begin
          column = value[7:0];
        end
        found3++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 5) begin
        if (found5 + 56 == index) begin
          column = value[7:0];
        end
        found5++;
      end
    end
    return column;
  endfunction

  // data bits that feed check bit
  function automatic logic [63:0] hsiao_row_mask(input int check_bit);
    logic [63:0] mask;
    logic [7:0] column;
    for (int index = 0; index < 64; index++) begin
      column = hsiao_column(index);
      mask[index] = column[check_bit];
    end
    return mask;
  endfunction

  function automatic logic [7:0] hsiao_check(input logic [63:0] data);
    logic [7:0] check;
    for (int check_bit = 0; check_bit < 8; check_bit++) begin
      check[check_bit] = ^(data & hsiao_row_mask(check_bit));
    end
    return check;
  endfunction

endpackage
