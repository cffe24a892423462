// Link sender of one channel: reads the prefetch buffer in raster order onto the
// background link, fetches the reference CRCs of the frame in tile order and sends
// each one on the side link before the first word of its tile's segment in the
// tile row's last line, and answers icon row requests with two side words each.
// Both links spend credits that the partition returns as its FIFO entries free.
// A frame's first word carries the blanking epoch of the take that read it.
module scmp_link_sender (
  input  logic         clock,
  input  logic         reset_n,

  // static configuration of the channel
  input  logic [4:0]   frame_tiles,
  input  logic [11:0]  frame_lines,

  // blanking take
  input  logic         read_hold,
  input  logic         read_start,
  input  logic         blank_epoch,
  output logic         segment_open,

  // prefetch buffer
  input  logic         read_available,
  input  logic         read_ready,
  input  logic         read_first,
  input  logic         read_first_buffer,
  output logic         read_enable,
  input  logic [255:0] read_data,

  // icon store
  input  logic         icon_read_ready,
  output logic         icon_read_enable,
  output logic [7:0]   icon_read_address,
  input  logic [63:0]  icon_read_data,

  // reference CRCs from the signature table
  output logic         reference_request_valid,
  input  logic         reference_request_ready,
  output logic         reference_request_buffer,
  output logic [9:0]   reference_request_tile,
  input  logic         reference_response_valid,
  input  logic [31:0]  reference_response_crc,

  // link to the partition
  output logic         link_bg_valid,
  output logic [255:0] link_bg_data,
  output logic         link_bg_sof,
  output logic         link_bg_epoch,
  output logic         link_side_valid,
  output logic         link_side_kind,
  output logic [63:0]  link_side_data,
  input  logic         link_bg_credit,
  input  logic         link_side_credit,
  input  logic         link_icon_request,
  input  logic         link_icon_layer,
  input  logic [5:0]   link_icon_row
);

  localparam int BG_DEPTH = scmp_pkg::LINK_BG_DEPTH;
  localparam int SIDE_DEPTH = scmp_pkg::LINK_SIDE_DEPTH;
  localparam logic SIDE_KIND_ICON = 1'b0;
  localparam logic SIDE_KIND_CRC = 1'b1;

  // static geometry
  // The frame registers change only while the channel is stopped and in reset,
  // so they are used here without synchronization.
  logic [4:0]  last_column;
  logic [11:0] last_line;
  logic [5:0]  last_row;

  assign last_column = frame_tiles - 5'd1;
  assign last_line = frame_lines - 12'd1;
  assign last_row = last_line[11:6];

  // returns from the partition
  logic       bg_credit_in;
  logic       side_credit_in;
  logic       icon_request_in;
  logic       icon_layer_in;
  logic [5:0] icon_row_in;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bg_credit_in <= 1'b0;
      side_credit_in <= 1'b0;
      icon_request_in <= 1'b0;
    end else begin
      bg_credit_in <= link_bg_credit;
      side_credit_in <= link_side_credit;
      icon_request_in <= link_icon_request;
    end
  end

  always_ff @(posedge clock) begin
    icon_layer_in <= link_icon_layer;
    icon_row_in <= link_icon_row;
  end

  // credits
  logic [2:0] bg_credits;
  logic [2:0] side_credits;
  logic       bg_read;
  logic       icon_read;
  logic       crc_send;
  logic       side_spend;

  assign side_spend = icon_read | crc_send;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bg_credits <= 3'(BG_DEPTH);
      side_credits <= 3'(SIDE_DEPTH);
    end else begin
      bg_credits <= bg_credits - 3'(bg_read) + 3'(bg_credit_in);
      side_credits <= side_credits - 3'(side_spend) + 3'(side_credit_in);
    end
  end

  // raster position of the next word
  logic [3:0]  word;
  logic [4:0]  column;
  logic [11:0] line;
  logic [5:0]  line_in_row;
  logic        segment_needs_crc;
  logic        frame_start_needs_crc;
  logic        crc_needed;
  logic        crc_sent;
  logic        crc_wait;
  logic        crc_wanted;
  logic        cursor_armed;
  logic        cursor_start;

  assign segment_needs_crc = (word == 4'd0) & ((line_in_row == 6'd63) | (line == last_line));
  assign frame_start_needs_crc = (last_line == 12'd0);
  assign crc_needed = read_first ? frame_start_needs_crc : segment_needs_crc;
  assign crc_wait = crc_needed & ~crc_sent;

  // blanking take
  // While a take waits, and in the cycle it starts, no new segment is begun.
  // The take then empties the prefetch buffer between two segments, and every
  // reference CRC sent so far has its whole segment on the link.
  logic take_hold;
  logic segment_hold;
  logic frame_epoch;

  assign take_hold = read_hold | read_start;
  assign segment_open = (word != 4'd0) | crc_sent | cursor_armed;
  assign segment_hold = take_hold & ~segment_open;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      frame_epoch <= 1'b0;
    end else if (read_start) begin
      frame_epoch <= blank_epoch;
    end
  end

  // The CRC cursor is started when the first word of a frame reaches the head
  // of the prefetch buffer, and that word waits one cycle for it.
  assign cursor_start = read_first & ~cursor_armed & ~take_hold;

  assign bg_read = read_ready & (bg_credits != 3'd0) & ~crc_wait & ~cursor_start & ~segment_hold;
  assign read_enable = bg_read;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      word <= 4'd0;
      column <= 5'd0;
      line <= 12'd0;
      line_in_row <= 6'd0;
    end else if (bg_read) begin
      if (read_first) begin
        word <= 4'd1;
        column <= 5'd0;
        line <= 12'd0;
        line_in_row <= 6'd0;
      end else begin
        word <= word + 4'd1;
        if (word == 4'd15) begin
          if (column == last_column) begin
            column <= 5'd0;
            if (line == last_line) begin
              line <= 12'd0;
              line_in_row <= 6'd0;
            end else begin
              line <= line + 12'd1;
              line_in_row <= line_in_row + 6'd1;
            end
          end else begin
            column <= column + 5'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cursor_armed <= 1'b0;
      crc_sent <= 1'b0;
    end else begin
      if (cursor_start) begin
        cursor_armed <= 1'b1;
      end else if (bg_read && read_first) begin
        cursor_armed <= 1'b0;
      end
      if (cursor_start || bg_read) begin
        crc_sent <= 1'b0;
      end else if (crc_send) begin
        crc_sent <= 1'b1;
      end
    end
  end

  // reference CRC cursor, in tile order over the frame
  // One CRC is fetched ahead. The next one is needed at least a segment of 16
  // words later, which is far longer than a signature table read.
  logic        cursor_active;
  logic        cursor_buffer;
  logic [9:0]  cursor_tile;
  logic [4:0]  cursor_column;
  logic [5:0]  cursor_row;
  logic        outstanding;
  logic        outstanding_next;
  logic        discard;
  logic        request_accept;
  logic        response_keep;
  logic        crc_valid;
  logic [31:0] crc_value;

  assign reference_request_valid = cursor_active & ~outstanding & ~crc_valid;
  assign reference_request_buffer = cursor_buffer;
  assign reference_request_tile = cursor_tile;
  assign request_accept = reference_request_valid & reference_request_ready;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cursor_active <= 1'b0;
      cursor_buffer <= 1'b0;
      cursor_tile <= 10'd0;
      cursor_column <= 5'd0;
      cursor_row <= 6'd0;
    end else if (cursor_start) begin
      cursor_active <= 1'b1;
      cursor_buffer <= read_first_buffer;
      cursor_tile <= 10'd0;
      cursor_column <= 5'd0;
      cursor_row <= 6'd0;
    end else if (request_accept) begin
      cursor_tile <= cursor_tile + 10'd1;
      if (cursor_column == last_column) begin
        cursor_column <= 5'd0;
        cursor_row <= cursor_row + 6'd1;
        if (cursor_row == last_row) begin
          cursor_active <= 1'b0;
        end
      end else begin
        cursor_column <= cursor_column + 5'd1;
      end
    end
  end

  // A response still owed when a new frame starts belongs to the old one and
  // is dropped.
  assign response_keep = reference_response_valid & ~discard;
  assign outstanding_next = (outstanding | request_accept) & ~reference_response_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      outstanding <= 1'b0;
      discard <= 1'b0;
      crc_valid <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      if (cursor_start) begin
        discard <= outstanding_next;
        crc_valid <= 1'b0;
      end else begin
        if (reference_response_valid) begin
          discard <= 1'b0;
        end
        if (response_keep) begin
          crc_valid <= 1'b1;
        end else if (crc_send) begin
          crc_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (response_keep) begin
      crc_value <= reference_response_crc;
    end
  end

  // icon row requests
  // The partition keeps at most one request outstanding per layer, so two
  // entries hold every request that has not been read yet.
  logic [6:0] icon_queue [2];
  logic [1:0] icon_count;
  logic       icon_head;
  logic       icon_tail;
  logic       icon_half;
  logic       icon_pending;
  logic       icon_pop;

  assign icon_pop = icon_read & icon_half;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      icon_count <= 2'd0;
      icon_head <= 1'b0;
      icon_tail <= 1'b0;
      icon_half <= 1'b0;
    end else begin
      icon_count <= icon_count + 2'(icon_request_in) - 2'(icon_pop);
      if (icon_request_in) begin
        icon_tail <= ~icon_tail;
      end
      if (icon_pop) begin
        icon_head <= ~icon_head;
      end
      if (icon_read) begin
        icon_half <= ~icon_half;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (icon_request_in) begin
      icon_queue[icon_tail] <= {icon_layer_in, icon_row_in};
    end
  end

  // side arbitration
  // A waiting CRC goes first because it holds the background. It waits for
  // its segment's first word to be in the buffer, so that a frame cut short by
  // the re-fetch leaves no reference behind in the partition. An icon word
  // leaves the SRAM a cycle after its read, so a CRC skips that cycle.
  assign crc_wanted = crc_wait & crc_valid & read_available & ~cursor_start & ~segment_hold;
  assign crc_send = crc_wanted & (side_credits != 3'd0) & ~icon_pending;
  assign icon_read = (icon_count != 2'd0) & icon_read_ready & (side_credits != 3'd0) & ~crc_wanted;

  assign icon_read_enable = icon_read;
  assign icon_read_address = {icon_queue[icon_head], icon_half};

  // launch flops
  logic bg_pending;
  logic sof_pending;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bg_pending <= 1'b0;
      sof_pending <= 1'b0;
      icon_pending <= 1'b0;
      link_bg_valid <= 1'b0;
      link_bg_sof <= 1'b0;
      link_side_valid <= 1'b0;
      link_side_kind <= SIDE_KIND_ICON;
    end else begin
      bg_pending <= bg_read;
      sof_pending <= bg_read & read_first;
      icon_pending <= icon_read;
      link_bg_valid <= bg_pending;
      link_bg_sof <= sof_pending;
      link_side_valid <= icon_pending | crc_send;
      link_side_kind <= icon_pending ? SIDE_KIND_ICON : SIDE_KIND_CRC;
    end
  end

  always_ff @(posedge clock) begin
    link_bg_data <= read_data;
    link_bg_epoch <= frame_epoch;
    if (icon_pending) begin
      link_side_data <= icon_read_data;
    end else begin
      link_side_data <= {27'd0, column, crc_value};
    end
  end

endmodule
