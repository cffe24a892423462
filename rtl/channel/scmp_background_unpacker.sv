// Background words to pixel groups in raster order
// Each 8-pixel word from the link is cut into groups of LANES pixels with
// their raster position. A group is issued only when the pixel FIFO has room
// for it, the tile CRC can take it, and at a line start only when both layers
// hold their icon rows for that line. Words before the first frame start are
// dropped, and a start-of-frame word in mid-frame restarts the raster.
module scmp_background_unpacker
  import scmp_pkg::*;
#(
  parameter int LANES = BLEND_LANES
) (
  input  logic                     clock,
  input  logic                     reset_n,

  input  logic [10:0]              h_active,
  input  logic [11:0]              v_active,

  input  logic                     word_valid,
  input  logic [LINK_BG_WIDTH-1:0] word_data,
  input  logic                     word_sof,
  output logic                     word_pop,

  input  logic                     space_available,
  input  logic                     crc_ready,
  input  logic                     icons_ready,
  output logic                     reserve,

  output logic                     group_valid,
  output logic [32*LANES-1:0]      group_pixels,
  output logic [11:0]              group_x,
  output logic [11:0]              group_y,
  output logic                     group_line_first,
  output logic                     group_frame_first,
  output logic                     group_last_line,
  output logic [11:0]              line_next
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam logic [2:0] WORD_LAST = 3'(8 - LANES);

  logic [11:0] line_last_x;
  logic [11:0] last_line;
  logic [11:0] x;
  logic [11:0] y;
  logic        frame_start;

  logic        word_start;
  logic        line_start;
  logic        line_end;
  logic        at_last_line;
  logic        drop;
  logic        realign;
  logic        issue;
  logic [2:0]  group_index;

  // H_ACTIVE and V_ACTIVE come from the ring station and change only while
  // the channel is stopped, so they are sampled here as static values.
  always_ff @(posedge clock) begin
    line_last_x <= {h_active, 1'b0} - 12'(LANES);
    last_line <= v_active - 12'd1;
  end

  // issue decision
  assign word_start = x[2:0] == 3'd0;
  assign line_start = x == 12'd0;
  assign line_end = x == line_last_x;
  assign at_last_line = y == last_line;
  assign drop = word_valid & line_start & frame_start & !word_sof;
  assign realign = word_valid & word_start & !(line_start & frame_start) & word_sof;
  assign issue = word_valid & !drop & !realign & space_available & crc_ready & (!line_start | icons_ready);
  assign reserve = issue;
  assign word_pop = drop | (issue & (x[2:0] == WORD_LAST));
  assign group_index = x[2:0] >> LANE_BITS;

  // raster position
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      x <= 12'd0;
      y <= 12'd0;
      line_next <= 12'd0;
      frame_start <= 1'b1;
    end else if (realign) begin
      x <= 12'd0;
      y <= 12'd0;
      line_next <= 12'd0;
      frame_start <= 1'b1;
    end else if (issue) begin
      if (line_start) begin
        line_next <= at_last_line ? 12'd0 : y + 12'd1;
      end
      if (line_end) begin
        x <= 12'd0;
        y <= line_next;
        frame_start <= line_next == 12'd0;
      end else begin
        x <= x + 12'(LANES);
      end
    end
  end

  // group register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= issue;
    end
  end

  // These load every cycle, because `issue` is too late to fan out to all of
  // them. Every user of the group qualifies it with `group_valid`.
  always_ff @(posedge clock) begin
    group_pixels <= word_data[32*LANES*group_index +: 32*LANES];
    group_x <= x;
    group_y <= y;
    group_line_first <= line_start;
    group_frame_first <= line_start & frame_start;
    group_last_line <= at_last_line;
  end

endmodule
