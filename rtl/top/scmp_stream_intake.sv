// Compositor stream intake and tile framing.
// One beat is held at a time, and the CRC takes its four words in the four
// cycles after the capture, so a beat is accepted at most every fourth cycle.
// Each tile is counted against its height (the bottom tile row of a frame is
// frame_lines mod 64 lines tall), a framing error raises the channel's stream
// fault and drops the rest of its frame, and the beats of written tiles go on
// to the AXI writer.
module scmp_stream_intake (
  input  logic                clock,
  input  logic                reset_n,

  // compositor stream
  input  logic                cmp_valid,
  output logic                cmp_ready,
  input  logic [255:0]        cmp_data,
  input  logic [1:0]          cmp_channel,
  input  logic                cmp_sof,
  input  logic                cmp_last,

  // channel control and configuration
  input  logic [3:0]          channel_active,
  input  logic [3:0]          channel_drain,
  input  logic [3:0]          channel_reset,
  input  logic [3:0][4:0]     frame_tiles,
  input  logic [3:0][11:0]    frame_lines,
  input  logic [3:0][39:12]   base0,
  input  logic [3:0][39:12]   base1,

  // buffer managers
  output logic [3:0]          frame_start,
  input  logic [3:0]          frame_start_done,
  input  logic [3:0]          frame_start_granted,
  input  logic [3:0]          frame_start_buffer,
  output logic [3:0]          frame_end,
  output logic                frame_end_buffer,
  output logic [3:0]          burst_counted,

  // CRC store into the signature tables
  output logic [3:0]          store_valid,
  input  logic [3:0]          store_ready,
  output logic                store_buffer,
  output logic [9:0]          store_tile,
  output logic                store_last,
  output logic [31:0]         store_crc,

  // beats to the AXI writer
  output logic                beat_valid,
  input  logic                beat_taken,
  output logic [255:0]        beat_data,
  output logic                beat_pad,
  output logic [3:0]          beat_index,
  output logic [5:0]          beat_line,
  output logic [1:0]          beat_channel,
  output logic [39:12]        beat_tile_address,

  // status
  output logic [3:0]          tile_open,
  output logic [3:0]          fault_stream
);

  typedef enum logic [2:0] {
    BEAT_IDLE,
    BEAT_CLASSIFY,
    BEAT_GRANT,
    BEAT_SETUP,
    BEAT_ADDRESS,
    BEAT_CHECK,
    BEAT_MOVE
  } beat_state_t;

  typedef enum logic [1:0] {
    FRAME_NONE,
    FRAME_ACTIVE,
    FRAME_ENDED
  } frame_mode_t;

  beat_state_t beat_state;

  // held beat
  logic         ready_flop;
  logic [1:0]   gap;
  logic         accept;
  logic [255:0] held_data;
  logic [1:0]   held_channel;
  logic         held_sof;
  logic         held_last;

  // CRC phases
  logic         phase_running;
  logic [1:0]   phase;
  logic         phase_first;
  logic [63:0]  phase_word;
  logic         store_phase_done;
  logic         crc_final;
  logic [31:0]  crc;

  // tile in progress
  logic         tile_active;
  logic [1:0]   tile_channel;
  logic         tile_check;
  logic         tile_write;
  logic         tile_buffer;
  logic [9:0]   tile_count;
  logic [5:0]   tile_height_last;
  logic         tile_frame_last;
  logic [9:0]   tile_index;
  logic [12:0]  tile_index_times9;
  logic [39:12] tile_address;

  // frame of each channel
  frame_mode_t [3:0] frame_mode;
  logic [3:0]        frame_write;
  logic [3:0]        frame_buffer;
  logic [3:0][9:0]   next_tile;
  logic [3:0][4:0]   next_column;
  logic [3:0][11:0]  lines_left;

  // pending CRC store
  logic         store_armed;
  logic [1:0]   store_channel;

  // tile setup from the channel's frame state
  logic [9:0]   setup_tile;
  logic [4:0]   setup_column;
  logic [11:0]  setup_lines;
  logic         setup_row_last;
  logic         setup_frame_last;
  logic [5:0]   setup_height_last;

  // beat check
  logic         expected_last;
  logic         framing_error;
  logic         tile_complete;
  logic         check_now;
  logic         check_move;
  beat_state_t  check_next;
  logic         crc_capture;

  // capture at most one beat every four cycles
  assign accept = cmp_valid & ready_flop;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready_flop <= 1'b0;
      gap <= 2'd3;
    end else begin
      ready_flop <= ~accept & (gap >= 2'd2) & (beat_state == BEAT_IDLE);
      if (accept) begin
        gap <= 2'd0;
      end else if (gap != 2'd3) begin
        gap <= gap + 2'd1;
      end
    end
  end

  assign cmp_ready = ready_flop;

  // The data flops load whenever ready is high, so no port input fans out to
  // them. Ready is high only once the held beat has been handled.
  always_ff @(posedge clock) begin
    if (ready_flop) begin
      held_data <= cmp_data;
      held_channel <= cmp_channel;
      held_sof <= cmp_sof;
      held_last <= cmp_last;
    end
  end

  // CRC word phases
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      phase_running <= 1'b0;
      phase <= 2'd0;
      store_phase_done <= 1'b0;
      crc_final <= 1'b0;
    end else begin
      if (accept) begin
        phase_running <= 1'b1;
        phase <= 2'd0;
      end else if (phase_running) begin
        phase_running <= phase != 2'd3;
        phase <= phase + 2'd1;
      end
      store_phase_done <= phase_running & (phase == 2'd3) & store_armed;
      crc_final <= store_phase_done;
    end
  end

  always_comb begin
    phase_word = held_data[63:0];
    for (int word_index = 1; word_index < 4; word_index++) begin
      if (phase == 2'(word_index)) begin
        phase_word = held_data[64 * word_index +: 64];
      end
    end
  end

  assign phase_first = (phase == 2'd0) & ~tile_active;

  scmp_writeback_crc u_crc (
    .clock(clock),
    .reset_n(reset_n),
    .word_valid(phase_running),
    .word_first(phase_first),
    .word(phase_word),
    .crc(crc)
  );

  // tile setup values
  always_comb begin
    setup_tile = next_tile[tile_channel];
    setup_column = next_column[tile_channel];
    setup_lines = lines_left[tile_channel];
    setup_row_last = setup_column == frame_tiles[tile_channel] - 5'd1;
    setup_frame_last = setup_row_last & (setup_lines <= 12'd64);
    if (setup_lines > 12'd64) begin
      setup_height_last = 6'd63;
    end else begin
      setup_height_last = setup_lines[5:0] - 6'd1;
    end
  end

  // beat check against the tile
  assign expected_last = tile_count == {tile_height_last, 4'hF};
  assign framing_error = (held_sof & (tile_count != 10'd0)) | (held_last != expected_last);
  assign tile_complete = held_last & ~framing_error;

  // A mid-tile beat is checked in the cycle after its capture. A beat that
  // ends a written line early still goes on, so the writer pads the burst.
  assign check_now = (beat_state == BEAT_CHECK) | ((beat_state == BEAT_CLASSIFY) & tile_active);
  assign check_move = tile_check & tile_write & (~framing_error | (tile_count[3:0] != 4'h0));
  assign check_next = check_move ? BEAT_MOVE : BEAT_IDLE;

  // beat sequence
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat_state <= BEAT_IDLE;
      tile_active <= 1'b0;
      tile_check <= 1'b0;
      tile_write <= 1'b0;
      beat_valid <= 1'b0;
      frame_mode <= {4{FRAME_NONE}};
      frame_write <= 4'h0;
      frame_start <= 4'h0;
      frame_end <= 4'h0;
      burst_counted <= 4'h0;
      fault_stream <= 4'h0;
      store_armed <= 1'b0;
    end else begin
      frame_start <= 4'h0;
      frame_end <= 4'h0;
      burst_counted <= 4'h0;

      case (beat_state)
        BEAT_IDLE: begin
          if (accept) begin
            beat_state <= BEAT_CLASSIFY;
          end
        end

        BEAT_CLASSIFY: begin
          if (tile_active) begin
            beat_state <= check_next;
          end else if (~channel_active[held_channel] | channel_drain[held_channel]) begin
            tile_active <= 1'b1;
            tile_channel <= held_channel;
            tile_check <= 1'b0;
            tile_write <= 1'b0;
            frame_mode[held_channel] <= FRAME_NONE;
            frame_write[held_channel] <= 1'b0;
            beat_state <= BEAT_CHECK;
          end else if (held_sof) begin
            // A frame start in a frame still active cuts that frame short at
            // a tile boundary, which is legal, so it raises no fault.
            tile_channel <= held_channel;
            frame_start[held_channel] <= 1'b1;
            beat_state <= BEAT_GRANT;
          end else if (frame_mode[held_channel] == FRAME_ACTIVE) begin
            tile_channel <= held_channel;
            beat_state <= BEAT_SETUP;
          end else begin
            tile_active <= 1'b1;
            tile_channel <= held_channel;
            tile_check <= 1'b0;
            tile_write <= 1'b0;
            if (frame_mode[held_channel] == FRAME_ENDED) begin
              fault_stream[held_channel] <= 1'b1;
            end
            frame_mode[held_channel] <= FRAME_NONE;
            beat_state <= BEAT_CHECK;
          end
        end

        BEAT_GRANT: begin
          if (frame_start_done[tile_channel]) begin
            frame_mode[tile_channel] <= FRAME_ACTIVE;
            frame_write[tile_channel] <= frame_start_granted[tile_channel];
            frame_buffer[tile_channel] <= frame_start_buffer[tile_channel];
            beat_state <= BEAT_SETUP;
          end
        end

        BEAT_SETUP: begin
          tile_active <= 1'b1;
          tile_check <= 1'b1;
          tile_write <= frame_write[tile_channel];
          tile_buffer <= frame_buffer[tile_channel];
          if (setup_frame_last) begin
            frame_mode[tile_channel] <= FRAME_ENDED;
            frame_write[tile_channel] <= 1'b0;
          end
          beat_state <= frame_write[tile_channel] ? BEAT_ADDRESS : BEAT_CHECK;
        end

        BEAT_ADDRESS: begin
          beat_state <= BEAT_CHECK;
        end

        BEAT_CHECK: begin
          beat_state <= check_next;
        end

        BEAT_MOVE: begin
          if (beat_taken) begin
            beat_valid <= 1'b0;
            beat_state <= BEAT_IDLE;
          end
        end

        default: begin
          beat_state <= BEAT_IDLE;
        end
      endcase

      if (check_now) begin
        if (held_last) begin
          tile_active <= 1'b0;
        end
        if (tile_check & framing_error) begin
          fault_stream[tile_channel] <= 1'b1;
          frame_mode[tile_channel] <= FRAME_NONE;
          frame_write[tile_channel] <= 1'b0;
          tile_check <= 1'b0;
          tile_write <= 1'b0;
        end
        if (tile_check & tile_write & tile_complete) begin
          store_armed <= 1'b1;
          store_channel <= tile_channel;
          frame_end[tile_channel] <= tile_frame_last;
        end
        // a burst counts from its first beat taken off the stream
        if (check_move & ~framing_error & ((tile_count[3:0] == 4'h0) | (tile_count[3:0] == 4'hF))) begin
          burst_counted[tile_channel] <= 1'b1;
        end
        beat_valid <= check_next == BEAT_MOVE;
      end

      if (crc_capture) begin
        store_armed <= 1'b0;
      end

      // A restart clears the channel's frame but leaves the tile on the
      // stream to run to its last beat, so an open burst is always completed.
      for (int channel = 0; channel < 4; channel++) begin
        if (channel_reset[channel]) begin
          frame_mode[channel] <= FRAME_NONE;
          frame_write[channel] <= 1'b0;
          fault_stream[channel] <= 1'b0;
        end
      end
    end
  end

  // tile position and frame counters
  always_ff @(posedge clock) begin
    if (beat_state == BEAT_GRANT && frame_start_done[tile_channel]) begin
      next_tile[tile_channel] <= 10'd0;
      next_column[tile_channel] <= 5'd0;
      lines_left[tile_channel] <= frame_lines[tile_channel];
    end

    if (beat_state == BEAT_SETUP) begin
      tile_count <= 10'd0;
      tile_index <= setup_tile;
      tile_index_times9 <= {setup_tile, 3'b000} + {3'b000, setup_tile};
      tile_height_last <= setup_height_last;
      tile_frame_last <= setup_frame_last;
      next_tile[tile_channel] <= setup_tile + 10'd1;
      if (setup_row_last) begin
        next_column[tile_channel] <= 5'd0;
        lines_left[tile_channel] <= setup_lines - 12'd64;
      end else begin
        next_column[tile_channel] <= setup_column + 5'd1;
      end
    end

    if (beat_state == BEAT_CLASSIFY && !tile_active) begin
      tile_count <= 10'd0;
    end

    if (beat_state == BEAT_ADDRESS) begin
      tile_address <= (tile_buffer ? base1[tile_channel] : base0[tile_channel])
                      + {15'd0, tile_index_times9};
    end

    if (check_now) begin
      tile_count <= tile_count + 10'd1;
      beat_pad <= framing_error;
      beat_index <= tile_count[3:0];
      beat_line <= tile_count[9:4];
    end

    if (check_now && tile_check && tile_write && tile_complete) begin
      frame_end_buffer <= tile_buffer;
      store_buffer <= tile_buffer;
      store_tile <= tile_index;
      store_last <= tile_frame_last;
    end
  end

  assign beat_data = held_data;
  assign beat_channel = tile_channel;
  assign beat_tile_address = tile_address;

  // CRC store. The store is armed when the tile's last beat is checked,
  // which is before that beat's last word phase, and the CRC is final two
  // cycles after that phase (one cycle before the next tile's first word
  // overwrites it).
  assign crc_capture = crc_final;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      store_valid <= 4'h0;
    end else begin
      store_valid <= store_valid & ~store_ready;
      if (crc_capture) begin
        store_valid[store_channel] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (crc_capture) begin
      store_crc <= crc;
    end
  end

  // status
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      tile_open[channel] = ((tile_channel == 2'(channel))
                            & ((tile_active & tile_write) | beat_valid
                               | (beat_state == BEAT_GRANT) | (beat_state == BEAT_SETUP)
                               | (beat_state == BEAT_ADDRESS)))
                           | (store_armed & (store_channel == 2'(channel)))
                           | store_valid[channel];
    end
  end

endmodule
