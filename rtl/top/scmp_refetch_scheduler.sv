// Read scheduler of the re-fetch. Each channel reads its frame in raster
// order, one 128-pixel segment of a tile line at a time, as a 2-beat read of
// the line's check bytes followed by a 16-beat read of its pixels. A segment
// is issued only when its 16 words are free in the channel's prefetch
// buffer, counting the words of reads still on their way, and among the
// channels that can go the one with the most free words goes first. No read
// is issued for a channel while its blanking take waits.
module scmp_refetch_scheduler (
  input  logic                clock,
  input  logic                reset_n,
  input  logic [3:0]          channel_reset,
  input  logic [3:0]          channel_active,
  input  logic [3:0]          channel_drain,
  input  logic [3:0][4:0]     frame_tiles,
  input  logic [3:0][11:0]    frame_lines,
  input  logic [3:0][39:12]   base0,
  input  logic [3:0][39:12]   base1,

  // frame reads from the buffer managers
  input  logic [3:0]          read_start,
  input  logic [3:0]          read_buffer,
  input  logic [3:0]          read_hold,
  output logic [3:0]          read_outstanding,

  // prefetch space
  input  logic [3:0][8:0]     prefetch_free,
  input  logic [3:0]          prefetch_written,
  input  logic [3:0]          segment_done,

  // segment tags to the reader
  output logic                tag_push,
  output logic [1:0]          tag_channel,
  output logic                tag_first,
  output logic                tag_buffer,
  input  logic                tag_space,

  // AXI read address
  output logic                axi_arvalid,
  input  logic                axi_arready,
  output logic [3:0]          axi_arid,
  output logic [39:0]         axi_araddr,
  output logic [7:0]          axi_arlen,
  output logic [2:0]          axi_arsize,
  output logic [1:0]          axi_arburst
);

  typedef enum logic [2:0] {
    ISSUE_PICK,
    ISSUE_LOAD,
    ISSUE_CHECK,
    ISSUE_DATA,
    ISSUE_SETTLE
  } issue_state_t;

  issue_state_t issue_state;

  // frame position of each channel
  logic [3:0]         reading;
  logic [3:0]         position_buffer;
  logic [3:0]         position_first;
  logic [3:0][39:12]  position_tile;
  logic [3:0][39:12]  position_row;
  logic [3:0][5:0]    position_line;
  logic [3:0][4:0]    position_column;
  logic [3:0][11:0]   position_lines_left;

  // space
  logic [3:0][8:0]    reserved;
  logic [3:0][8:0]    available;
  logic [3:0]         eligible;
  logic [3:0]         pickable;
  logic [3:0][5:0]    segments_outstanding;
  logic [3:0]         winner;
  logic [1:0]         winner_channel;

  // selected segment
  logic [1:0]         selected;
  logic               work_buffer;
  logic               work_first;
  logic [39:12]       work_tile;
  logic [39:12]       work_row;
  logic [5:0]         work_line;
  logic [4:0]         work_column;
  logic [11:0]        work_lines_left;
  logic [4:0]         work_tiles;
  logic               next_reading;
  logic [39:12]       next_tile;
  logic [39:12]       next_row;
  logic [5:0]         next_line;
  logic [4:0]         next_column;
  logic [11:0]        next_lines_left;

  logic               ar_free;
  logic               ar_check;
  logic [39:6]        ar_address;

  // free words not yet promised to reads in flight
  always_ff @(posedge clock) begin
    for (int channel = 0; channel < 4; channel++) begin
      available[channel] <= prefetch_free[channel] - reserved[channel];
      eligible[channel] <= reading[channel] & channel_active[channel] & ~channel_drain[channel]
                           & ~read_hold[channel] & ~read_start[channel]
                           & (prefetch_free[channel] >= reserved[channel] + 9'd16);
    end
  end

  // A channel whose take waits drops out at once. The registered eligibility
  // sees the hold a cycle late, and a read picked in that cycle would be issued
  // from the old position after the take and then overwrite the new one.
  assign pickable = eligible & ~read_hold;

  // emptiest buffer first, lower channel on a tie
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      winner[channel] = pickable[channel];
      for (int other = 0; other < 4; other++) begin
        if (other < channel) begin
          if (pickable[other] && available[other] >= available[channel]) begin
            winner[channel] = 1'b0;
          end
        end else if (other > channel) begin
          if (pickable[other] && available[other] > available[channel]) begin
            winner[channel] = 1'b0;
          end
        end
      end
    end
    winner_channel = 2'd0;
    for (int channel = 1; channel < 4; channel++) begin
      if (winner[channel]) begin
        winner_channel = 2'(channel);
      end
    end
  end

  // next position after the selected segment
  always_comb begin
    next_reading = 1'b1;
    next_tile = work_tile + 28'd9;
    next_row = work_row;
    next_line = work_line;
    next_column = work_column + 5'd1;
    next_lines_left = work_lines_left;
    if (work_column == work_tiles - 5'd1) begin
      next_column = 5'd0;
      next_lines_left = work_lines_left - 12'd1;
      if (work_lines_left == 12'd1) begin
        next_reading = 1'b0;
      end else if (work_line == 6'd63) begin
        next_row = work_tile + 28'd9;
        next_line = 6'd0;
      end else begin
        next_tile = work_row;
        next_line = work_line + 6'd1;
      end
    end
  end

  // issue sequence. The address register is reloaded only once it is
  // empty, so the port's ready drives nothing but the valid flop.
  assign ar_free = ~axi_arvalid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      issue_state <= ISSUE_PICK;
      axi_arvalid <= 1'b0;
    end else begin
      if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end

      case (issue_state)
        ISSUE_PICK: begin
          if ((|winner) & tag_space) begin
            issue_state <= ISSUE_LOAD;
          end
        end

        ISSUE_LOAD: begin
          issue_state <= ISSUE_CHECK;
        end

        ISSUE_CHECK: begin
          if (ar_free) begin
            axi_arvalid <= 1'b1;
            issue_state <= ISSUE_DATA;
          end
        end

        ISSUE_DATA: begin
          if (ar_free) begin
            axi_arvalid <= 1'b1;
            issue_state <= ISSUE_SETTLE;
          end
        end

        default: begin
          issue_state <= ISSUE_PICK;
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (issue_state == ISSUE_PICK) begin
      selected <= winner_channel;
    end

    if (issue_state == ISSUE_LOAD) begin
      work_buffer <= position_buffer[selected];
      work_first <= position_first[selected];
      work_tile <= position_tile[selected];
      work_row <= position_row[selected];
      work_line <= position_line[selected];
      work_column <= position_column[selected];
      work_lines_left <= position_lines_left[selected];
      work_tiles <= frame_tiles[selected];
    end

    if (issue_state == ISSUE_CHECK && ar_free) begin
      ar_check <= 1'b1;
      ar_address <= {work_tile + 28'd8, work_line};
    end

    if (issue_state == ISSUE_DATA && ar_free) begin
      ar_check <= 1'b0;
      ar_address <= {work_tile + 28'(work_line[5:3]), work_line[2:0], 3'b000};
    end
  end

  // The tag goes with the data read, so the space it takes counts from the
  // next cycle and the settle cycle lets the eligibility see it.
  assign tag_push = (issue_state == ISSUE_DATA) & ar_free;
  assign tag_channel = selected;
  assign tag_first = work_first;
  assign tag_buffer = work_buffer;

  assign axi_arid = 4'h0;
  assign axi_araddr = {ar_address, 6'b000000};
  assign axi_arlen = ar_check ? 8'd1 : 8'd15;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;

  // channel positions; a new frame start replaces the segment in hand
  always_ff @(posedge clock) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (!reset_n || channel_reset[channel]) begin
        reading[channel] <= 1'b0;
      end else if (read_start[channel]) begin
        reading[channel] <= 1'b1;
      end else if (tag_push && selected == 2'(channel)) begin
        reading[channel] <= next_reading;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (read_start[channel]) begin
        position_buffer[channel] <= read_buffer[channel];
        position_first[channel] <= 1'b1;
        position_tile[channel] <= read_buffer[channel] ? base1[channel] : base0[channel];
        position_row[channel] <= read_buffer[channel] ? base1[channel] : base0[channel];
        position_line[channel] <= 6'd0;
        position_column[channel] <= 5'd0;
        position_lines_left[channel] <= frame_lines[channel];
      end else if (tag_push && selected == 2'(channel)) begin
        position_first[channel] <= 1'b0;
        position_tile[channel] <= next_tile;
        position_row[channel] <= next_row;
        position_line[channel] <= next_line;
        position_column[channel] <= next_column;
        position_lines_left[channel] <= next_lines_left;
      end
    end
  end

  // words promised to reads in flight, released as they are written
  always_ff @(posedge clock) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (!reset_n) begin
        reserved[channel] <= 9'd0;
        segments_outstanding[channel] <= 6'd0;
      end else begin
        reserved[channel] <= reserved[channel]
                             + ((tag_push && tag_channel == 2'(channel)) ? 9'd16 : 9'd0)
                             - 9'(prefetch_written[channel]);
        segments_outstanding[channel] <= segments_outstanding[channel]
                                         + 6'(tag_push && tag_channel == 2'(channel))
                                         - 6'(segment_done[channel]);
      end
    end
  end

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      read_outstanding[channel] = (segments_outstanding[channel] != 6'd0)
                                  | ((issue_state != ISSUE_PICK) & (selected == 2'(channel)));
    end
  end

endmodule
