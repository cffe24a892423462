// Runs of the tile and region checks: frame_rows, frame_cut and regions
module scmp_tb_runs_check;
  import scmp_tb_pkg::*;

  localparam int TOP = 0;
  localparam int CRC = 0;
  localparam int REGION = 1;
  localparam int MEMORY = 3;
  localparam int STREAM = 4;

  logic [31:0] kept_reference = 0;

  task automatic start_channel(input int channel, input int tiles_per_row, input int lines, input bit layers,
                               input int layer_y = 10);
    scmp_tb.u_tasks.set_format(channel, tiles_per_row, lines);
    if (layers) begin
      scmp_tb.u_tasks.set_layers(channel, 40, layer_y);
    end
    scmp_tb.u_tasks.program_channel(channel);
    if (layers) begin
      scmp_tb.u_tasks.load_icons(channel);
    end
  endtask

  // channels in quiet are enabled too, but get no frames from the feed
  task automatic run_channels(input logic [3:0] mask, input logic [3:0] quiet = 4'd0);
    scmp_tb.u_driver.rate = 1769;
    scmp_tb.u_tasks.set_enables(mask | quiet);
    for (int channel = 0; channel < 4; channel++) begin
      if (mask[channel]) begin
        scmp_tb.u_tasks.feed[channel] = 1;
        lane[channel].every_frame = 1;
      end
    end
  endtask

  // Stop new frames and end with one that must be shown. Two blankings after the stream goes quiet
  // every frame in memory has been taken, so the buffer that is not shown is free for the last one.
  task automatic settle(input logic [3:0] mask);
    int vblanks [4];
    bit busy;
    for (int channel = 0; channel < 4; channel++) begin
      if (mask[channel]) begin
        scmp_tb.u_tasks.feed[channel] = 0;
      end
    end
    wait_stream_idle(mask);
    for (int channel = 0; channel < 4; channel++) begin
      vblanks[channel] = lane[channel].vblanks;
    end
    do begin
      scmp_tb.u_tasks.core_cycles(64);
      busy = 0;
      for (int channel = 0; channel < 4; channel++) begin
        if (mask[channel] && lane[channel].vblanks < vblanks[channel] + 2) begin
          busy = 1;
        end
      end
    end while (busy && scmp_tb.within_watchdog());
    for (int channel = 0; channel < 4; channel++) begin
      if (mask[channel]) begin
        scmp_tb.u_tasks.queue_frames(channel, 1);
      end
    end
    wait_stream_idle(mask);
    for (int channel = 0; channel < 4; channel++) begin
      if (mask[channel]) begin
        int newest;
        newest = completed[channel].size() > 0 ? completed[channel][completed[channel].size() - 1].number : -1;
        for (int attempt = 0; attempt < 2 && lane[channel].last_sequence != newest; attempt++) begin
          scmp_tb.u_tasks.wait_shown(channel, 1, 80);
        end
        scmp_tb.u_tasks.expect_true(newest >= 0 && lane[channel].last_sequence == newest,
                                    $sformatf("lane %0d shows its newest frame %0d (showing %0d)", channel, newest,
                                              lane[channel].last_sequence));
      end
    end
  endtask

  task automatic wait_stream_idle(input logic [3:0] mask);
    bit busy;
    do begin
      scmp_tb.u_tasks.core_cycles(200);
      busy = 0;
      for (int channel = 0; channel < 4; channel++) begin
        if (mask[channel] && (scmp_tb.u_driver.pending[channel].size() > 0 || scmp_tb.u_driver.active[channel])) begin
          busy = 1;
        end
      end
    end while (busy && scmp_tb.within_watchdog());
  endtask

  function automatic logic [39:0] shown_base(input int channel);
    return scmp_tb.u_noc.region_base[scmp_tb.u_noc.last_read_region[channel]];
  endfunction

  localparam int CUT_BEATS [4] = '{3 * 16 + 15, 5 * 16 + 11, 7 * 16 + 4, 9 * 16};

  // One frame of more than 512 lines, whose bottom tile row is a single line, shown whole. It runs
  // beside the other channels' checks, since its display frame alone takes about 120 us, and the
  // channel is stopped after it.
  localparam int TALL = 1;
  localparam int TALL_LINES = 513;
  bit tall_done = 0;

  task automatic tall_frame();
    int number;
    int vblanks;
    scmp_tb.u_tasks.wait_restart_blanking(TALL, 200);
    number = scmp_tb.u_tasks.next_sequence[TALL];
    scmp_tb.u_tasks.queue_frames(TALL, 1);
    scmp_tb.u_tasks.wait_shown(TALL, 1, 300);
    vblanks = lane[TALL].vblanks;
    while (lane[TALL].vblanks == vblanks && scmp_tb.within_watchdog()) begin
      scmp_tb.u_tasks.core_cycles(64);
    end
    scmp_tb.u_tasks.expect_true(lane[TALL].last_sequence == number && lane[TALL].error_count == 0,
                                $sformatf("lane %0d shows a frame of %0d lines whole (frame %0d, %0d lane errors)",
                                          TALL, TALL_LINES, lane[TALL].last_sequence, lane[TALL].error_count));
    scmp_tb.u_driver.hold[TALL] = 1;
    scmp_tb.u_driver.invalidate(TALL);
    scmp_tb.u_tasks.set_enables(scmp_tb.u_tasks.enable_mask & ~(4'b0001 << TALL));
    scmp_tb.u_tasks.wait_stopped(4'b0001 << TALL);
    tall_done = 1;
  endtask

  // Fault latency of the tile CRC. The specification counts it from the tile's last pixel entering the
  // partition's CRC, which no port shows. The pins bracket that point: the pixel enters the CRC after
  // the AXI beat that carries it, and before it reaches the lane, since the CRC is taken on the core
  // side ahead of the pixel FIFO. So the fault must rise after that beat and at most 5 core cycles
  // after the pixel is on the lane.
  localparam real CRC_FAULT_CYCLES = 5.0;
  real worst_after_beat = -1.0e9;
  real worst_after_lane = -1.0e9;
  bit  last_pixel_done = 0;

  // one pixel of tile 0 of the frame that the lane shows, changed with its check byte
  task automatic corrupt_pixel(input int channel, input int x, input int y);
    logic [39:0] base;
    logic [39:0] word_address;
    logic [63:0] value;
    logic [31:0] seed;
    base = shown_base(channel);
    seed = frame_seed(channel, lane[channel].last_sequence);
    word_address = base + 40'(y * 512 + (x / 2) * 8);
    value = scmp_tb.u_noc.memory_word(word_address) ^ ((x % 2 == 1) ? 64'h00100401_00000000 : 64'h00000000_00100401);
    scmp_tb.u_noc.corrupt_word(word_address, value);
    background_override[override_key(seed, x, y)] = (x % 2 == 1) ? value[63:32] : value[31:0];
    scmp_tb.u_noc.watch_beat[channel] = 35'((base + 40'(63 * 512 + 15 * 32)) >> 5);
    lane[channel].watch_x = 127;
    lane[channel].watch_y = 63;
    scmp_tb.u_faults.allowed[CRC][channel] = 1;
  endtask

  // called once the lane is past the tile's last line in the frame that raised the fault
  task automatic judge_crc_latency(input int channel, input string name);
    real fault_ns;
    real after_beat;
    real after_lane;
    fault_ns = scmp_tb.u_faults.rise_time[CRC][channel];
    after_beat = (fault_ns - scmp_tb.u_noc.watch_time[channel]) / scmp_tb.core_period;
    after_lane = (fault_ns - real'(lane[channel].watch_ps) / 1000.0) / scmp_tb.core_period;
    $display("NOTE fault_crc[%0d] latency, %s of tile 0: rises %0.1f core cycles after the AXI beat with the tile's last pixel and %0.1f core cycles after that pixel is on the lane",
             channel, name, after_beat, after_lane);
    scmp_tb.u_tasks.expect_true(after_beat > 0.0,
                                $sformatf("fault_crc[%0d] rises after the AXI beat that carries the tile's last pixel (%s)", channel, name));
    scmp_tb.u_tasks.expect_true(after_lane <= CRC_FAULT_CYCLES,
                                $sformatf("fault_crc[%0d] rises at most %0.0f core cycles after the tile's last pixel is on the lane (%s, %0.1f)",
                                          channel, CRC_FAULT_CYCLES, name, after_lane));
    if (after_beat > worst_after_beat) begin
      worst_after_beat = after_beat;
    end
    if (after_lane > worst_after_lane) begin
      worst_after_lane = after_lane;
    end
  endtask

  // channel 3 shows its newest frame again and again, and tile 0's last pixel is changed
  task automatic last_pixel_case();
    settle(4'b1000);
    scmp_tb.u_tasks.wait_line(3, 90);
    corrupt_pixel(3, 127, 63);
    scmp_tb.u_tasks.wait_shown(3, 1, 150);
    scmp_tb.u_tasks.wait_line(3, 70);
    scmp_tb.u_tasks.expect_true(scmp_tb.u_faults.seen[CRC][3], "a changed last pixel of tile 0 raises fault_crc[3]");
    judge_crc_latency(3, "last pixel");
    last_pixel_done = 1;
  endtask

  task automatic frame_rows();
    scmp_tb.watchdog_ns = 620000;
    start_channel(0, 1, 112, 0);
    start_channel(3, 2, 112, 0);
    start_channel(TALL, 1, TALL_LINES, 0);
    run_channels(4'b1001, 4'b0001 << TALL);
    fork
      tall_frame();
    join_none
    scmp_tb.u_tasks.wait_all_shown(4'b1001, 2, 300);
    scmp_tb.u_tasks.expect_true(scmp_tb.u_faults.seen[CRC] == 4'd0, "tile CRCs of 112-line frames agree");
    fork
      last_pixel_case();
    join_none

    // a bottom tile of 64 lines instead of 48
    scmp_tb.u_tasks.feed[0] = 0;
    scmp_tb.u_faults.allowed[STREAM][0] = 1;
    scmp_tb.u_tasks.queue_frames(0, 1, 1);

    // tile 0 cut by an early cmp_last one beat short of a line's end, within lines and at a line's end
    foreach (CUT_BEATS[index]) begin
      scmp_tb.u_driver.queue_frame(0, scmp_tb.u_tasks.next_sequence[0], -1, 0, CUT_BEATS[index]);
      scmp_tb.u_tasks.next_sequence[0]++;
    end
    scmp_tb.u_tasks.queue_frames(0, 2);
    settle(4'b0001);
    scmp_tb.u_tasks.expect_true(scmp_tb.u_faults.seen[STREAM] == 4'b0001, "padded and cut tiles raise fault_stream[0]");
    scmp_tb.u_tasks.expect_register(TOP, 8'h03, 32'hFF, 32'h10, "FAULT shows the stream fault");
    cut_frame();

    // tile 0's first pixel changed with its check byte, once this frame has read tile 0
    scmp_tb.u_tasks.wait_line(0, 90);
    corrupt_pixel(0, 0, 0);
    scmp_tb.u_tasks.wait_shown(0, 1, 100);
    scmp_tb.u_tasks.wait_line(0, 70);
    scmp_tb.u_tasks.expect_true(scmp_tb.u_faults.seen[CRC][0], "a changed first pixel of tile 0 raises fault_crc[0]");
    judge_crc_latency(0, "first pixel");
    scmp_tb.u_tasks.expect_true(scmp_tb.u_faults.seen[MEMORY] == 4'd0, "the changed words pass ECC");

    while (!(tall_done && last_pixel_done) && scmp_tb.within_watchdog()) begin
      scmp_tb.u_tasks.core_cycles(64);
    end
    $display("NOTE fault_crc latency at the pins, worst of the run: at most %0.1f core cycles after the tile's last pixel is on the lane, and %0.1f core cycles after the AXI beat that carries it",
             worst_after_lane, worst_after_beat);
  endtask

  // A frame that stops after its first tile of two leaves its buffer writing, so the next frame start
  // goes into that buffer again. That frame is followed by a tile of one line that belongs to no
  // frame, and must still be shown. The specification does not say whether either of the two raises
  // fault_stream, so the pin is allowed but not required here.
  task automatic cut_frame();
    int          cut_number;
    int          next_number;
    logic [39:0] cut_buffer;
    logic [39:0] next_buffer;
    cut_number = scmp_tb.u_tasks.next_sequence[0];
    scmp_tb.u_driver.queue_frame(0, cut_number, -1, 0, -1, 1);
    next_number = cut_number + 1;
    scmp_tb.u_driver.queue_frame(0, next_number, -1, 0, -1, -1, 1);
    scmp_tb.u_tasks.next_sequence[0] = next_number + 1;
    wait_stream_idle(4'b0001);
    for (int attempt = 0; attempt < 2 && lane[0].last_sequence != next_number; attempt++) begin
      scmp_tb.u_tasks.wait_shown(0, 1, 80);
    end
    cut_buffer = scmp_tb.u_noc.frame_buffer_of(0, frame_seed(0, cut_number));
    next_buffer = scmp_tb.u_noc.frame_buffer_of(0, frame_seed(0, next_number));
    scmp_tb.u_tasks.expect_true(cut_buffer != '0 && next_buffer == cut_buffer,
                                $sformatf("the frame after one cut at a tile edge restarts its buffer (%h, then %h)",
                                          cut_buffer, next_buffer));
    scmp_tb.u_tasks.expect_true(lane[0].last_sequence == next_number,
                                $sformatf("lane 0 shows frame %0d, which a tile of no frame followed (showing %0d)",
                                          next_number, lane[0].last_sequence));
  endtask

  // A frame that stops after a whole tile is not a framing error, so neither a frame cut after its
  // tile 0 and followed by a complete frame, nor the same before the channel's first take, raises
  // fault_stream. The framing errors still raise it: an early and a late cmp_last, and a cmp_sof
  // inside a tile.
  localparam int PRE_TAKE = 1;

  task automatic frame_cut();
    int          cut_number;
    int          next_number;
    logic [39:0] cut_buffer;
    logic [39:0] next_buffer;
    bit          before_take;
    scmp_tb.watchdog_ns = 450000;
    scmp_tb.u_faults.allowed[STREAM] = 4'd0;

    // Before the first take. Channel 1's frames of 2 tiles by 8 lines take 1.4 us back to back, and
    // its display frame about 19 us, so the pair nearly always arrives before the first blanking. The
    // bench checks that it did from the pins, and enables the channel again when it did not.
    scmp_tb.u_tasks.set_format(PRE_TAKE, 2, 8, 3, 3, 2, 30, 2, 2);
    scmp_tb.u_tasks.program_channel(PRE_TAKE);
    scmp_tb.u_ring.flush();
    scmp_tb.u_driver.rate = 0;
    before_take = 0;
    for (int attempt = 0; attempt < 3 && !before_take; attempt++) begin
      scmp_tb.u_tasks.set_enables(4'b0001 << PRE_TAKE);
      cut_number = scmp_tb.u_tasks.next_sequence[PRE_TAKE];
      scmp_tb.u_driver.queue_frame(PRE_TAKE, cut_number, -1, 0, -1, 1);
      scmp_tb.u_driver.queue_frame(PRE_TAKE, cut_number + 1);
      scmp_tb.u_tasks.next_sequence[PRE_TAKE] = cut_number + 2;
      wait_stream_idle(4'b0001 << PRE_TAKE);
      scmp_tb.u_tasks.wait_restart_blanking(PRE_TAKE, 40);
      before_take = restart[PRE_TAKE].blanking_ps - longint'(real'(BLANKING_LEAD) * scmp_tb.pixel_period[PRE_TAKE] * 1000.0)
                    > scmp_tb.u_driver.sof_ps[PRE_TAKE];
      if (!before_take) begin
        scmp_tb.u_tasks.set_enables(4'b0000);
        scmp_tb.u_tasks.wait_stopped(4'b0001 << PRE_TAKE);
      end
    end
    scmp_tb.u_tasks.expect_true(before_take, "a cut frame and a complete one reach channel 1 before its first take");
    scmp_tb.u_tasks.queue_frames(PRE_TAKE, 1);
    scmp_tb.u_tasks.wait_shown(PRE_TAKE, 1, 60);
    scmp_tb.u_tasks.expect_true(scmp_tb.u_faults.seen[STREAM] == 4'd0,
                                $sformatf("no fault_stream for a frame cut at a tile edge before the first take (%b)",
                                          scmp_tb.u_faults.seen[STREAM]));

    // Channel 0 with 2 tiles by 64 lines gets one frame after its first take, so that its other
    // buffer is free. Channels 2 and 3 run short frames for the framing errors.
    scmp_tb.u_tasks.set_format(0, 2, 64, 4, 3, 5, 2, 2, 3);
    scmp_tb.u_tasks.set_format(2, 2, 8, 3, 3, 2, 1, 1, 1);
    scmp_tb.u_tasks.set_format(3, 2, 8, 3, 3, 2, 1, 1, 1);
    scmp_tb.u_tasks.program_channel(0);
    scmp_tb.u_tasks.program_channel(2);
    scmp_tb.u_tasks.program_channel(3);
    run_channels(4'b1100, 4'b0011);
    lane[0].every_frame = 1;
    scmp_tb.u_tasks.wait_restart_blanking(0, 50);
    scmp_tb.u_tasks.queue_frames(0, 1);
    scmp_tb.u_tasks.wait_shown(0, 1, 80);

    // after the first take: tile 0 of a frame, then a complete frame
    cut_number = scmp_tb.u_tasks.next_sequence[0];
    next_number = cut_number + 1;
    scmp_tb.u_driver.queue_frame(0, cut_number, -1, 0, -1, 1);
    scmp_tb.u_driver.queue_frame(0, next_number);
    scmp_tb.u_tasks.next_sequence[0] = next_number + 1;
    wait_stream_idle(4'b0001);
    for (int attempt = 0; attempt < 2 && lane[0].last_sequence != next_number; attempt++) begin
      scmp_tb.u_tasks.wait_shown(0, 1, 80);
    end
    cut_buffer = scmp_tb.u_noc.frame_buffer_of(0, frame_seed(0, cut_number));
    next_buffer = scmp_tb.u_noc.frame_buffer_of(0, frame_seed(0, next_number));
    scmp_tb.u_tasks.expect_true(scmp_tb.u_faults.seen[STREAM] == 4'd0,
                                $sformatf("no fault_stream for a frame cut at a tile edge after the first take (%b)",
                                          scmp_tb.u_faults.seen[STREAM]));
    scmp_tb.u_tasks.expect_true(cut_buffer != '0 && next_buffer == cut_buffer && lane[0].last_sequence == next_number,
                                $sformatf("the frame after the cut restarts its buffer (%h, then %h) and is shown (showing %0d, sent %0d)",
                                          cut_buffer, next_buffer, lane[0].last_sequence, next_number));

    // framing errors: cmp_last on beat 63 of 1,024 (channel 0), cmp_sof on beat 100 of tile 1
    // (channel 2) and cmp_last on beat 136 of 128 (channel 3)
    scmp_tb.u_faults.allowed[STREAM] = 4'b1101;
    scmp_tb.u_tasks.feed[2] = 0;
    scmp_tb.u_tasks.feed[3] = 0;
    wait_stream_idle(4'b1100);
    scmp_tb.u_driver.queue_frame(0, scmp_tb.u_tasks.next_sequence[0], -1, 0, CUT_BEATS[0]);
    scmp_tb.u_driver.queue_frame(2, scmp_tb.u_tasks.next_sequence[2], -1, 0, -1, -1, 0, 100);
    scmp_tb.u_driver.queue_frame(3, scmp_tb.u_tasks.next_sequence[3], -1, 0, 136);
    for (int channel = 0; channel < 4; channel++) begin
      scmp_tb.u_tasks.next_sequence[channel]++;
    end
    scmp_tb.u_tasks.queue_frames(0, 1);
    scmp_tb.u_tasks.queue_frames(2, 1);
    scmp_tb.u_tasks.queue_frames(3, 1);
    wait_stream_idle(4'b1101);
    scmp_tb.u_tasks.core_cycles(100);
    scmp_tb.u_tasks.expect_true(scmp_tb.u_faults.seen[STREAM] == 4'b1101,
                                $sformatf("early and late cmp_last and a cmp_sof inside a tile raise fault_stream (%b)",
                                          scmp_tb.u_faults.seen[STREAM]));
    scmp_tb.u_tasks.expect_register(TOP, 8'h03, 32'hF0, 32'hD0, "FAULT shows the three stream faults");
  endtask

  task automatic expect_signature(input int channel, input int layer, input string name);
    scmp_tb.u_tasks.expect_register(channel + 1, 16 * layer + 8'h0B, 32'hFFFFFFFF, region_signature(channel, layer),
                                    $sformatf("REGION_SIGNATURE of layer %0d %s", layer, name));
  endtask

  // once STATUS has shown a channel stopped, both its REGION_SIGNATURE registers read 0
  task automatic expect_signatures_cleared(input logic [3:0] mask, input string when);
    for (int channel = 0; channel < 4; channel++) begin
      if (mask[channel]) begin
        for (int layer = 0; layer < 2; layer++) begin
          scmp_tb.u_tasks.expect_register(channel + 1, 16 * layer + 8'h0B, 32'hFFFFFFFF, 32'd0,
                                          $sformatf("REGION_SIGNATURE of channel %0d layer %0d %s", channel, layer, when));
        end
      end
    end
  endtask

  // restart the channel with a change that the kept reference does not match
  task automatic region_case(input string name);
    scmp_tb.u_tasks.expect_true(region_signature(0, 0) != kept_reference,
                                $sformatf("%s changes the signature of layer 0", name));
    scmp_tb.u_tasks.set_enables(4'b0001);
    scmp_tb.u_tasks.feed[0] = 1;
    scmp_tb.u_tasks.wait_shown(0, 2, 200);
    scmp_tb.u_tasks.expect_true(scmp_tb.u_faults.seen[REGION] == 4'b0001, $sformatf("%s raises fault_region[0]", name));
    expect_signature(0, 0, name);
    scmp_tb.u_tasks.expect_register(1, 8'h24, 32'h00020000, 32'h00020000, "STATUS of channel 0 shows the region fault");
    scmp_tb.u_tasks.feed[0] = 0;
    scmp_tb.u_driver.hold[0] = 1;
    scmp_tb.u_driver.invalidate(0);
    scmp_tb.u_tasks.set_enables(4'b0000);
    scmp_tb.u_tasks.wait_stopped(4'b0001);
    scmp_tb.u_tasks.expect_true(scmp_tb.fault_region == 4'b0001, "fault_region[0] stays set through the stop");
    scmp_tb.u_tasks.expect_register(1, 8'h24, 32'h00070000, 32'd0, "the stop's channel reset clears the fault bits of STATUS");
    expect_signatures_cleared(4'b0001, $sformatf("after the stop (%s)", name));
    scmp_tb.u_faults.clear_seen();
    scmp_tb.u_driver.hold[0] = 0;
  endtask

  // telltales across the edge between tile rows 0 and 1, so that both layers fetch their rows for
  // line 64 while tile 0's last line passes the tile CRC
  localparam int EDGE_LAYER_Y = 58;

  task automatic regions();
    logic [1:0] row [64];
    int column;
    scmp_tb.watchdog_ns = 450000;
    start_channel(0, 1, 80, 1, EDGE_LAYER_Y);
    run_channels(4'b0001);
    scmp_tb.u_tasks.wait_shown(0, 3, 200);
    scmp_tb.u_tasks.expect_true(lane[0].distinct_frames >= 2, "the background changes under the telltales");
    scmp_tb.u_tasks.expect_true(scmp_tb.u_faults.seen[REGION] == 4'd0, "no region fault over a changing background");
    expect_signature(0, 0, "as programmed");
    expect_signature(0, 1, "as programmed");
    kept_reference = region_signature(0, 0);
    scmp_tb.u_faults.allowed[REGION][0] = 1;
    scmp_tb.u_tasks.feed[0] = 0;
    scmp_tb.u_driver.hold[0] = 1;
    scmp_tb.u_driver.invalidate(0);
    scmp_tb.u_tasks.set_enables(4'b0000);
    scmp_tb.u_tasks.wait_stopped(4'b0001);
    scmp_tb.u_driver.hold[0] = 0;

    // one opaque icon pixel of layer 0 takes the other opaque colour
    column = 0;
    while (column < 23 && icon[0][0][2][column] != 2'd1) begin
      column++;
    end
    scmp_tb.u_tasks.expect_true(icon[0][0][2][column] == 2'd1, $sformatf("icon row 2 has an opaque pixel at %0d", column));
    icon[0][0][2][column] = 2'd3;
    scmp_tb.u_tasks.load_icon_rows(0, 0, 1, 0, 2);
    region_case("a changed icon pixel");
    icon[0][0][2][column] = 2'd1;
    scmp_tb.u_tasks.load_icon_rows(0, 0, 1, 0, 2);

    // the icon moved by 20 pixels, region and reference kept
    channel_config[0].layer[0].x = channel_config[0].layer[0].x + 20;
    scmp_tb.u_tasks.write_register(1, 8'h01, {4'd0, 12'(channel_config[0].layer[0].y), 4'd0,
                                              12'(channel_config[0].layer[0].x)});
    region_case("the icon moved by 20 pixels");
    channel_config[0].layer[0].x = channel_config[0].layer[0].x - 20;
    scmp_tb.u_tasks.write_register(1, 8'h01, {4'd0, 12'(channel_config[0].layer[0].y), 4'd0,
                                              12'(channel_config[0].layer[0].x)});

    // two icon rows swapped
    row = icon[0][0][1];
    icon[0][0][1] = icon[0][0][2];
    icon[0][0][2] = row;
    scmp_tb.u_tasks.load_icon_rows(0, 0, 2, 0, 1);
    region_case("two icon rows swapped");
  endtask

  function automatic void power_on();
    kept_reference = 0;
    tall_done = 0;
    worst_after_beat = -1.0e9;
    worst_after_lane = -1.0e9;
    last_pixel_done = 0;
  endfunction

endmodule
