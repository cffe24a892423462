// CRC-32 matrices of the channel partition, built from the shared step functions
package scmp_channel_pkg;

  import scmp_pkg::*;

  typedef logic [31:0][31:0] crc_matrix32_t;
  typedef logic [31:0][63:0] crc_matrix64_t;

  // Row r holds the input bits that feed CRC bit r, so that every output bit
  // becomes one flat XOR of masked inputs instead of a serial chain.

  // state after `words` zero words, as a function of the state before
  function automatic crc_matrix32_t crc_state_matrix(input int words);
    crc_matrix32_t matrix;
    logic [31:0] state;
    for (int column = 0; column < 32; column++) begin
      state = 32'h1 << column;
      for (int word = 0; word < words; word++) begin
        state = crc32_step32(state, 32'h0);
      end
      for (int row = 0; row < 32; row++) begin
        matrix[row][column] = state[row];
      end
    end
    return matrix;
  endfunction

  // one 32-bit value followed by `trailing` zero words, from state 0
  function automatic crc_matrix32_t crc_value_matrix(input int trailing);
    crc_matrix32_t matrix;
    logic [31:0] state;
    for (int column = 0; column < 32; column++) begin
      state = crc32_step32(32'h0, 32'h1 << column);
      for (int word = 0; word < trailing; word++) begin
        state = crc32_step32(state, 32'h0);
      end
      for (int row = 0; row < 32; row++) begin
        matrix[row][column] = state[row];
      end
    end
    return matrix;
  endfunction

  // one 64-bit value from state 0
  function automatic crc_matrix64_t crc_pair_matrix();
    crc_matrix64_t matrix;
    logic [31:0] state;
    for (int column = 0; column < 64; column++) begin
      state = crc32_step64(32'h0, 64'h1 << column);
      for (int row = 0; row < 32; row++) begin
        matrix[row][column] = state[row];
      end
    end
    return matrix;
  endfunction

  // initial value after `words` zero words
  function automatic logic [31:0] crc_initial_shifted(input int words);
    logic [31:0] state;
    state = CRC_INITIAL;
    for (int word = 0; word < words; word++) begin
      state = crc32_step32(state, 32'h0);
    end
    return state;
  endfunction

  function automatic logic [31:0] crc_apply32(input crc_matrix32_t matrix, input logic [31:0] data);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(matrix[row] & data);
    end
    return result;
  endfunction

  function automatic logic [31:0] crc_apply64(input crc_matrix64_t matrix, input logic [63:0] data);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(matrix[row] & data);
    end
    return result;
  endfunction

endpackage
