// Running CRCs of the background tiles of the current tile row
// Pixel groups are converted to pairs, and each pair is absorbed in one cycle
// into the running CRC of its tile column. The 30 column CRCs live in a
// register array. At a tile's last pair (line 63 of the tile row or the
// frame's last line) the result is compared with the reference CRC taken
// from the side link.
//
// Fault latency: the last pair is absorbed into `running` at edge N and
// `mismatch` is valid during the cycle after it, so the sticky fault flag in
// scmp_channel is set at edge N + 1 and its pin copy at edge N + 2. Counted
// from the group register of scmp_background_unpacker (edge N - 2) this is 4
// core cycles, or 5 for the upper pair of a group at BLEND_LANES 4. Five is
// the limit, so no stage can be added on this path.
module scmp_tile_crc
  import scmp_pkg::*;
  import scmp_channel_pkg::*;
#(
  parameter int LANES = BLEND_LANES
) (
  input  logic                clock,
  input  logic                reset_n,

  input  logic                group_valid,
  input  logic [32*LANES-1:0] group_pixels,
  input  logic [11:0]         group_x,
  input  logic [11:0]         group_y,
  input  logic                group_last_line,
  output logic                ready,

  input  logic                reference_valid,
  input  logic [36:0]         reference_data,
  output logic                reference_take,

  output logic                mismatch
);

  localparam crc_matrix64_t PAIR_MATRIX = crc_pair_matrix();
  localparam crc_matrix32_t STATE_MATRIX = crc_state_matrix(2);

  logic        pair_valid;
  logic [63:0] pair_data;
  logic [11:1] pair_x;
  logic [5:0]  pair_y;
  logic        pair_last_line;

  // width converter
  if (LANES == 1) begin : g_pair_one
    logic [31:0] even_pixel;

    always_ff @(posedge clock) begin
      if (group_valid && !group_x[0]) begin
        even_pixel <= group_pixels;
      end
    end

    assign ready = 1'b1;
    assign pair_valid = group_valid & group_x[0];
    assign pair_data = {group_pixels, even_pixel};
    assign pair_x = group_x[11:1];
    assign pair_y = group_y[5:0];
    assign pair_last_line = group_last_line;
  end else if (LANES == 2) begin : g_pair_two
    assign ready = 1'b1;
    assign pair_valid = group_valid;
    assign pair_data = group_pixels;
    assign pair_x = group_x[11:1];
    assign pair_y = group_y[5:0];
    assign pair_last_line = group_last_line;
  end else begin : g_pair_four
    // The upper pair waits one cycle, so the unpacker issues at most every
    // other cycle: `ready` is low while a group sits in its register.
    logic        upper_valid;
    logic [63:0] upper_data;
    logic [11:1] upper_x;
    logic [5:0]  upper_y;
    logic        upper_last_line;

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        upper_valid <= 1'b0;
      end else begin
        upper_valid <= group_valid;
      end
    end

    always_ff @(posedge clock) begin
      if (group_valid) begin
        upper_data <= group_pixels[127:64];
        upper_x <= {group_x[11:2], 1'b1};
        upper_y <= group_y[5:0];
        upper_last_line <= group_last_line;
      end
    end

    assign ready = !group_valid;
    assign pair_valid = group_valid | upper_valid;
    assign pair_data = upper_valid ? upper_data : group_pixels[63:0];
    assign pair_x = upper_valid ? upper_x : group_x[11:1];
    assign pair_y = upper_valid ? upper_y : group_y[5:0];
    assign pair_last_line = upper_valid ? upper_last_line : group_last_line;
  end

  // pair position
  logic [4:0]  pair_column;
  logic        tile_first;
  logic        tile_last;

  assign pair_column = pair_x[11:7];
  assign tile_first = (pair_y[5:0] == 6'd0) & (pair_x[6:1] == 6'd0);
  assign tile_last = ((pair_y[5:0] == 6'd63) | pair_last_line) & (pair_x[6:1] == 6'd63);

  // column CRC array
  logic [31:0] column_crc [MAX_TILES_PER_ROW];
  logic [31:0] running;
  logic [31:0] running_next;

  // pre-stage
  logic        absorb_valid;
  logic [31:0] absorb_term;
  logic [31:0] absorb_start;
  logic        absorb_running;
  logic        absorb_close;
  logic [4:0]  absorb_column;
  logic [4:0]  previous_column;

  // The pair just before in the same column may still be in the absorb
  // stage, so its array entry can be stale here; such a pair continues from
  // `running` instead.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      absorb_valid <= 1'b0;
      previous_column <= 5'd31;
    end else begin
      absorb_valid <= pair_valid;
      if (pair_valid) begin
        previous_column <= pair_column;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (pair_valid) begin
      absorb_term <= crc_apply64(PAIR_MATRIX, pair_data);
      absorb_start <= tile_first ? CRC_INITIAL : column_crc[pair_column];
      absorb_running <= !tile_first & (pair_column == previous_column);
      absorb_close <= tile_last;
      absorb_column <= pair_column;
    end
  end

  // absorb loop
  assign running_next = crc_apply32(STATE_MATRIX, absorb_running ? running : absorb_start) ^ absorb_term;

  always_ff @(posedge clock) begin
    if (absorb_valid) begin
      running <= running_next;
    end
  end

  for (genvar column = 0; column < MAX_TILES_PER_ROW; column++) begin : g_column
    always_ff @(posedge clock) begin
      if (absorb_valid && absorb_column == 5'(column)) begin
        column_crc[column] <= running_next;
      end
    end
  end

  // reference CRC
  logic        held_valid;
  logic [31:0] held_crc;
  logic [4:0]  held_column;
  logic        close;
  logic [4:0]  close_column;

  assign reference_take = reference_valid & !held_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
      close <= 1'b0;
    end else begin
      close <= absorb_valid & absorb_close;
      if (reference_take) begin
        held_valid <= 1'b1;
      end else if (close) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reference_take) begin
      held_crc <= reference_data[31:0];
      held_column <= reference_data[36:32];
    end
    if (absorb_valid) begin
      close_column <= absorb_column;
    end
  end

  // A tile that closes without its reference is treated as a mismatch.
  assign mismatch = close & (!held_valid | (held_column != close_column) | (held_crc != ~running));

endmodule
