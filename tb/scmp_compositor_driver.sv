// Compositor stream driver: per-channel frames of tiles, paced in pixels per 1,000 core cycles
module scmp_compositor_driver (
  input  logic         clock,
  input  logic         reset_n,
  output logic         cmp_valid,
  input  logic         cmp_ready,
  output logic [255:0] cmp_data,
  output logic [1:0]   cmp_channel,
  output logic         cmp_sof,
  output logic         cmp_last
);
  import scmp_tb_pkg::*;

  typedef struct packed {
    int          number;
    logic [31:0] seed;
    int          tiles_per_row;
    int          lines;
    longint      not_before;
    int          padded_tile;
    int          cut_beats;
    int          tiles_sent;
    int          extra_tiles;
    int          sof_beat;
  } frame_request_t;

  // settings written by the bench; a rate of 0 streams back to back
  int     rate = 0;
  bit     hold [4];
  bit     check_ready_high = 0;

  frame_request_t pending [4][$];

  // observations for the bench
  longint cycle = 0;
  int     error_count = 0;
  longint accepted_beats = 0;
  longint accepted_pixels_channel [4];
  longint last_accept_cycle = -100;
  int     edges_in_reset = 0;
  int     edges_since_release = 0;
  int     first_accept_edge = 0;
  int     frames_done [4];
  int     frames_started [4];
  longint sof_cycle [4];
  longint sof_ps [4];
  bit     in_tile = 0;

  // progress of each channel's frame
  bit             active [4];
  frame_request_t current [4];
  int             tile [4];
  int             channel_now = 0;
  int             beat = 0;
  int             tile_beats = 0;
  int             credit = 0;
  bit             offered = 0;

  initial begin
    cmp_valid = 0;
    cmp_data = '0;
    cmp_channel = 0;
    cmp_sof = 0;
    cmp_last = 0;
    for (int index = 0; index < 4; index++) begin
      hold[index] = 0;
      active[index] = 0;
      tile[index] = 0;
      frames_done[index] = 0;
      frames_started[index] = 0;
      accepted_pixels_channel[index] = 0;
      sof_cycle[index] = -1;
    end
  end

  function automatic void report(input string message);
    error_count++;
    record_error("stream", message);
    if (error_count <= 20) begin
      $display("ERROR %0t stream: %s", $realtime, message);
    end
  endfunction

  // A frame may stop after tiles_sent of its tiles (-1 sends them all), or be followed by extra_tiles
  // tiles of one line each that belong to no frame. A sof_beat of 0 or more also raises cmp_sof on that
  // beat of tile 1.
  function automatic void queue_frame(input int channel, input int number, input int padded_tile = -1,
                                      input longint not_before = 0, input int cut_beats = -1,
                                      input int tiles_sent = -1, input int extra_tiles = 0,
                                      input int sof_beat = -1);
    frame_request_t request;
    request.number = number;
    request.seed = frame_seed(channel, number);
    request.tiles_per_row = channel_config[channel].tiles_per_row;
    request.lines = channel_config[channel].lines;
    request.not_before = not_before;
    request.padded_tile = padded_tile;
    request.cut_beats = cut_beats;
    request.tiles_sent = tiles_sent;
    request.extra_tiles = extra_tiles;
    request.sof_beat = sof_beat;
    pending[channel].push_back(request);
  endfunction

  function automatic void drop_pending(input int channel);
    pending[channel].delete();
  endfunction

  // a frame cut by a restart of its channel is never recorded as complete
  function automatic void invalidate(input int channel);
    if (active[channel]) begin
      current[channel].padded_tile = -2;
    end
  endfunction

  function automatic bit has_work(input int channel);
    return active[channel]
           || (!hold[channel] && pending[channel].size() > 0 && pending[channel][0].not_before <= cycle);
  endfunction

  function automatic int frame_tiles(input frame_request_t request);
    return request.tiles_per_row * ((request.lines + TILE_HEIGHT - 1) / TILE_HEIGHT);
  endfunction

  function automatic int tiles_to_send(input frame_request_t request);
    return (request.tiles_sent >= 0) ? request.tiles_sent : frame_tiles(request) + request.extra_tiles;
  endfunction

  function automatic int beats_of_tile(input frame_request_t request, input int index);
    int remaining;
    if (index == 0 && request.cut_beats >= 0) begin
      return request.cut_beats;
    end
    if (index >= frame_tiles(request)) begin
      return 16;
    end
    remaining = request.lines - (index / request.tiles_per_row) * TILE_HEIGHT;
    if (index == request.padded_tile || remaining > TILE_HEIGHT) begin
      return TILE_HEIGHT * 16;
    end
    return remaining * 16;
  endfunction

  function automatic logic [255:0] beat_data(input frame_request_t request, input int index, input int position);
    logic [255:0] data;
    for (int pixel = 0; pixel < 8; pixel++) begin
      data[32*pixel +: 32] = pattern_pixel(request.seed + 32'(index), 32'(position * 8 + pixel));
    end
    return data;
  endfunction

  // choose the next tile, round robin over channels with work
  function automatic bit next_tile();
    for (int step = 1; step <= 4; step++) begin
      int channel;
      channel = (channel_now + step) % 4;
      if (has_work(channel)) begin
        if (!active[channel]) begin
          current[channel] = pending[channel].pop_front();
          active[channel] = 1;
          tile[channel] = 0;
        end
        channel_now = channel;
        beat = 0;
        tile_beats = beats_of_tile(current[channel], tile[channel]);
        return 1;
      end
    end
    return 0;
  endfunction

  always @(posedge clock) begin
    if (!reset_n) begin
      edges_in_reset++;
      edges_since_release = 0;
      if (edges_in_reset >= 3 && cmp_ready) begin
        report("cmp_ready is 1 while the core is in reset");
      end
      for (int index = 0; index < 4; index++) begin
        active[index] = 0;
      end
      in_tile = 0;
      offered = 0;
      credit = 8000;
    end else begin
      cycle++;
      edges_in_reset = 0;
      edges_since_release++;
      if (edges_since_release <= 3 && cmp_ready) begin
        report($sformatf("cmp_ready is 1 on core edge %0d after reset", edges_since_release));
      end
      if (check_ready_high && edges_since_release > 3 && !cmp_ready) begin
        report("cmp_ready fell while every channel is stopped");
      end
      if (rate > 0) begin
        credit += rate;
        if (credit > 16000) begin
          credit = 16000;
        end
      end

      if (cmp_valid && cmp_ready) begin
        if (cycle - last_accept_cycle < 4) begin
          report($sformatf("beats taken %0d cycles apart", cycle - last_accept_cycle));
        end
        last_accept_cycle = cycle;
        if (first_accept_edge == 0) begin
          first_accept_edge = edges_since_release;
        end
        accepted_beats++;
        accepted_pixels_channel[channel_now] += 8;
        if (rate > 0) begin
          credit -= 8000;
        end
        offered = 0;
        if (cmp_sof && beat == 0) begin
          frame_record_t record;
          frames_started[channel_now]++;
          sof_cycle[channel_now] = cycle;
          record.number = current[channel_now].number;
          record.seed = current[channel_now].seed;
          record.done_cycle = -1;
          record.sof_ps = longint'($realtime * 1000.0);
          started[channel_now].push_back(record);
          sof_ps[channel_now] = record.sof_ps;
        end
        beat++;
        if (beat == tile_beats) begin
          in_tile = 0;
          tile[channel_now]++;
          if (tile[channel_now] == frame_tiles(current[channel_now]) && current[channel_now].padded_tile == -1
              && current[channel_now].cut_beats < 0 && current[channel_now].tiles_sent < 0
              && current[channel_now].sof_beat < 0) begin
            frame_record_t record;
            record.number = current[channel_now].number;
            record.seed = current[channel_now].seed;
            record.done_cycle = cycle;
            record.sof_ps = sof_ps[channel_now];
            completed[channel_now].push_back(record);
          end
          if (tile[channel_now] == tiles_to_send(current[channel_now])) begin
            active[channel_now] = 0;
            frames_done[channel_now]++;
          end
        end
      end
    end
  end

  // present the next beat at the falling edge, holding it until taken
  always @(negedge clock) begin
    if (!reset_n) begin
      cmp_valid <= 0;
      cmp_sof <= 0;
      cmp_last <= 0;
    end else if (!offered) begin
      if (!in_tile) begin
        in_tile = next_tile();
      end
      if (in_tile && (rate == 0 || credit >= 8000)) begin
        offered = 1;
        cmp_valid <= 1;
        cmp_channel <= 2'(channel_now);
        cmp_data <= beat_data(current[channel_now], tile[channel_now], beat);
        cmp_sof <= (tile[channel_now] == 0 && beat == 0)
                   || (tile[channel_now] == 1 && beat == current[channel_now].sof_beat);
        cmp_last <= (beat == tile_beats - 1);
      end else begin
        cmp_valid <= 0;
        cmp_sof <= 0;
        cmp_last <= 0;
      end
    end
  end

  function automatic void clear_first_accept();
    first_accept_edge = 0;
  endfunction

  // power-on state before a further test of the run; the error count is kept
  function automatic void power_on();
    rate = 0;
    check_ready_high = 0;
    cycle = 0;
    accepted_beats = 0;
    last_accept_cycle = -100;
    edges_in_reset = 0;
    edges_since_release = 0;
    first_accept_edge = 0;
    in_tile = 0;
    channel_now = 0;
    beat = 0;
    tile_beats = 0;
    credit = 0;
    offered = 0;
    for (int index = 0; index < 4; index++) begin
      pending[index].delete();
      hold[index] = 0;
      active[index] = 0;
      current[index] = '0;
      tile[index] = 0;
      frames_done[index] = 0;
      frames_started[index] = 0;
      accepted_pixels_channel[index] = 0;
      sof_cycle[index] = -1;
      sof_ps[index] = 0;
    end
    cmp_valid = 0;
    cmp_data = '0;
    cmp_channel = 0;
    cmp_sof = 0;
    cmp_last = 0;
  endfunction

endmodule
