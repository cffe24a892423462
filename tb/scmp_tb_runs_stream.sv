// Runs of the stream and handover: workload, capacity, standby and handover
module scmp_tb_runs_stream;
  import scmp_tb_pkg::*;

  localparam int TOP = 0;

  // all four channels, one tile wide and 80 lines, with both telltales
  task automatic setup_channels(input logic [3:0] mask, input bit layers);
    for (int channel = 0; channel < 4; channel++) begin
      if (mask[channel]) begin
        scmp_tb.u_tasks.set_format(channel, 1, 80);
        if (layers) begin
          scmp_tb.u_tasks.set_layers(channel);
        end
        scmp_tb.u_tasks.program_channel(channel);
        if (layers) begin
          scmp_tb.u_tasks.load_icons(channel);
        end
      end
    end
    scmp_tb.u_ring.flush();
  endtask

  // registers of a running channel that has seen no error
  task automatic check_clean_registers(input int channel);
    scmp_tb.u_tasks.expect_register(TOP, 8'h15 + 8 * channel, 32'hFFFF, 32'd0, $sformatf("ECC_COUNT of channel %0d", channel));
    scmp_tb.u_tasks.expect_register(channel + 1, 8'h24, 32'h000FFFFF, 32'd0, $sformatf("STATUS of channel %0d", channel));
  endtask

  // The workload's channels carry about the same pixels a frame, so each display keeps its share of the
  // 4K60 load, but their tile rows are one to four tiles wide and their telltales cross tile edges.
  // The regions reach past the icons to last columns whose bits differ from channel to channel.
  localparam int WORKLOAD_TILES [4] = '{1, 2, 4, 3};
  localparam int WORKLOAD_LINES [4] = '{80, 40, 20, 26};
  localparam int WORKLOAD_X [4] = '{40, 120, 250, 240};
  localparam int WORKLOAD_Y [4] = '{10, 10, 2, 10};
  localparam int WORKLOAD_REGION_LAST [4][2] = '{'{63, 79}, '{207, 183}, '{287, 319}, '{331, 375}};

  task automatic setup_workload();
    for (int channel = 0; channel < 4; channel++) begin
      scmp_tb.u_tasks.set_format(channel, WORKLOAD_TILES[channel], WORKLOAD_LINES[channel]);
      scmp_tb.u_tasks.set_layers(channel, WORKLOAD_X[channel], WORKLOAD_Y[channel]);
      for (int layer = 0; layer < 2; layer++) begin
        channel_config[channel].layer[layer].region_x1 = WORKLOAD_REGION_LAST[channel][layer];
      end
      scmp_tb.u_tasks.program_channel(channel);
      scmp_tb.u_tasks.load_icons(channel);
    end
    scmp_tb.u_ring.flush();
  endtask

  // Read-only registers of running channels, read over and over while the frames pass. Each
  // REGION_SIGNATURE holds the reset value 0 until its first region is complete and then the
  // specification's signature, which does not change while the configuration stays. STATUS shows
  // no fault, no underflow and no stop.
  bit polling = 0;

  task automatic poll_read_only(input logic [3:0] mask);
    logic [31:0] signature [4][2];
    bit          signed_once [4][2];
    int          tags [$];
    int          reads;
    int          wrong;
    reads = 0;
    wrong = 0;
    for (int channel = 0; channel < 4; channel++) begin
      for (int layer = 0; layer < 2; layer++) begin
        signature[channel][layer] = region_signature(channel, layer);
        signed_once[channel][layer] = 0;
      end
    end
    while (polling) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (mask[channel]) begin
          tags.push_back(scmp_tb.u_ring.read_start(channel + 1, 8'h0B));
          tags.push_back(scmp_tb.u_ring.read_start(channel + 1, 8'h1B));
          tags.push_back(scmp_tb.u_ring.read_start(channel + 1, 8'h24));
        end
      end
      for (int channel = 0; channel < 4; channel++) begin
        if (mask[channel]) begin
          logic [31:0] data;
          for (int layer = 0; layer < 2; layer++) begin
            scmp_tb.u_ring.read_finish(tags.pop_front(), channel + 1, 16 * layer + 8'h0B, data);
            reads++;
            if (data == signature[channel][layer]) begin
              signed_once[channel][layer] = 1;
            end else if (data != 32'd0 || signed_once[channel][layer]) begin
              wrong++;
              scmp_tb.u_tasks.fail($sformatf("REGION_SIGNATURE of channel %0d layer %0d reads %h, expected %s%h", channel,
                                             layer, data, signed_once[channel][layer] ? "" : "0 or ",
                                             signature[channel][layer]));
            end
          end
          scmp_tb.u_ring.read_finish(tags.pop_front(), channel + 1, 8'h24, data);
          reads++;
          if (data[19:0] != 20'd0) begin
            wrong++;
            scmp_tb.u_tasks.fail($sformatf("STATUS of running channel %0d reads %h", channel, data));
          end
        end
      end
    end
    for (int channel = 0; channel < 4; channel++) begin
      if (mask[channel]) begin
        scmp_tb.u_tasks.expect_true(signed_once[channel][0] && signed_once[channel][1],
                                    $sformatf("REGION_SIGNATURE of channel %0d reads the signatures %h and %h",
                                              channel, signature[channel][0], signature[channel][1]));
      end
    end
    scmp_tb.u_tasks.expect_true(wrong == 0, $sformatf("%0d reads of REGION_SIGNATURE and STATUS while running, %0d wrong",
                                                      reads, wrong));
  endtask

  task automatic workload();
    logic [31:0] data;
    scmp_tb.watchdog_ns = 450000;
    scmp_tb.u_tasks.expect_register(TOP, 8'h00, 32'hFFFFFFFF, 32'h53434D50, "ID");
    scmp_tb.u_tasks.expect_register(TOP, 8'h02, 32'h1FF, 32'h00F, "STATUS after reset");
    for (int channel = 0; channel < 4; channel++) begin
      scmp_tb.u_tasks.expect_register(channel + 1, 8'h24, 32'hFFFFFFFF, 32'h80000,
                                      $sformatf("channel %0d STATUS after reset", channel));
      for (int layer = 0; layer < 2; layer++) begin
        scmp_tb.u_tasks.expect_register(channel + 1, 16 * layer + 8'h0B, 32'hFFFFFFFF, 32'd0,
                                        $sformatf("REGION_SIGNATURE of channel %0d layer %0d after reset", channel, layer));
      end
    end
    scmp_tb.u_tasks.check_register_readback();
    scmp_tb.u_ring.gap_percent = 10;
    setup_workload();
    scmp_tb.u_ring.gap_percent = 0;
    scmp_tb.u_noc.aw_ready_percent = 80;
    scmp_tb.u_noc.w_ready_percent = 90;
    scmp_tb.u_noc.ar_ready_percent = 80;
    scmp_tb.u_noc.r_valid_percent = 90;
    scmp_tb.u_driver.rate = 1769;
    scmp_tb.u_tasks.set_enables(4'hF);
    for (int channel = 0; channel < 4; channel++) begin
      scmp_tb.u_tasks.feed[channel] = 1;
      lane[channel].every_frame = 1;
    end
    scmp_tb.u_tasks.wait_running(4'hF);
    $display("FIGURE workload_load_from_ns %0d", longint'($realtime));
    scmp_tb.u_tasks.ring_cycles(20);
    polling = 1;
    fork
      poll_read_only(4'hF);
      begin
        scmp_tb.u_tasks.wait_all_shown(4'hF, 4, 300);
        polling = 0;
      end
    join
    $display("FIGURE workload_load_to_ns %0d", longint'($realtime));
    for (int channel = 0; channel < 4; channel++) begin
      scmp_tb.u_tasks.expect_true(lane[channel].distinct_frames >= 2,
                                  $sformatf("lane %0d showed %0d distinct frames", channel, lane[channel].distinct_frames));
      scmp_tb.u_tasks.expect_true(lane[channel].largest_step <= 2,
                                  $sformatf("lane %0d never skipped two frames in a row", channel));
      check_clean_registers(channel);
    end
    scmp_tb.u_tasks.expect_register(TOP, 8'h03, 32'hFF, 32'd0, "FAULT");
    scmp_tb.u_tasks.expect_register(TOP, 8'h02, 32'hFF, 32'hF0, "STATUS while running");

    // a read-only register takes a write while its channel runs, and keeps its value
    for (int channel = 0; channel < 4; channel++) begin
      for (int layer = 0; layer < 2; layer++) begin
        scmp_tb.u_tasks.write_register(channel + 1, 16 * layer + 8'h0B, ~region_signature(channel, layer));
        scmp_tb.u_tasks.expect_register(channel + 1, 16 * layer + 8'h0B, 32'hFFFFFFFF, region_signature(channel, layer),
                                        $sformatf("REGION_SIGNATURE of running channel %0d layer %0d after a write",
                                                  channel, layer));
      end
    end
    full_row();
  endtask

  // The stream's round robin takes whole tiles, so a channel of thirty short tiles would starve beside
  // channels of narrow frames. Every channel shows the same row of thirty tiles at the end instead, so
  // that every column CRC of each partition carries its tile from the first line to the second.
  task automatic full_row();
    layer_config_t settings;
    for (int channel = 0; channel < 4; channel++) begin
      scmp_tb.u_tasks.feed[channel] = 0;
      scmp_tb.u_driver.hold[channel] = 1;
      scmp_tb.u_driver.invalidate(channel);
    end
    scmp_tb.u_tasks.set_enables(4'h0);
    scmp_tb.u_tasks.wait_stopped(4'hF);

    // the rest of a frame cut by the stop goes first, in its own format, and queued frames are dropped
    for (int channel = 0; channel < 4; channel++) begin
      while (scmp_tb.u_driver.active[channel]) begin
        scmp_tb.u_tasks.core_cycles(64);
      end
      scmp_tb.u_driver.drop_pending(channel);
      scmp_tb.u_driver.hold[channel] = 0;
    end

    for (int channel = 0; channel < 4; channel++) begin
      scmp_tb.u_tasks.set_format(channel, 30, 2, 1, 1, 1, 1, 1, 1);
      scmp_tb.u_tasks.set_layers(channel, 3800, 0);
      settings = channel_config[channel].layer[0];
      settings.height = 2;
      settings.region_x0 = 3700;
      settings.region_x1 = 3831;
      settings.region_y0 = 0;
      settings.region_y1 = 1;
      channel_config[channel].layer[0] = settings;
      settings = channel_config[channel].layer[1];
      settings.y = 1;
      settings.height = 1;
      settings.region_x1 = 3839;
      settings.region_y0 = 0;
      settings.region_y1 = 1;
      channel_config[channel].layer[1] = settings;
      scmp_tb.u_tasks.program_channel(channel);
      scmp_tb.u_tasks.load_icons(channel);
    end
    scmp_tb.u_tasks.set_enables(4'hF);
    for (int channel = 0; channel < 4; channel++) begin
      scmp_tb.u_tasks.feed[channel] = 1;
    end
    scmp_tb.u_tasks.wait_all_shown(4'hF, 1, 120);
    begin
      int vblanks [4];
      bit waiting;
      for (int channel = 0; channel < 4; channel++) begin
        vblanks[channel] = lane[channel].vblanks;
      end
      do begin
        scmp_tb.u_tasks.core_cycles(64);
        waiting = 0;
        for (int channel = 0; channel < 4; channel++) begin
          if (lane[channel].vblanks == vblanks[channel]) begin
            waiting = 1;
          end
        end
      end while (waiting);
    end
    scmp_tb.u_tasks.core_cycles(100);
    for (int channel = 0; channel < 4; channel++) begin
      scmp_tb.u_tasks.expect_true(lane[channel].error_count == 0 && scmp_tb.u_faults.seen[0][channel] == 1'b0,
                                  $sformatf("channel %0d shows a row of thirty tiles with its tile CRCs agreeing", channel));
      for (int layer = 0; layer < 2; layer++) begin
        scmp_tb.u_tasks.expect_register(channel + 1, 16 * layer + 8'h0B, 32'hFFFFFFFF, region_signature(channel, layer),
                                        $sformatf("REGION_SIGNATURE of channel %0d layer %0d over the row of thirty tiles",
                                                  channel, layer));
      end
    end
  endtask

  task automatic capacity();
    longint start_beats;
    longint start_cycle;
    longint pixels_per_kcycle;
    scmp_tb.watchdog_ns = 160000;
    setup_channels(4'hF, 0);
    scmp_tb.u_driver.rate = 0;
    scmp_tb.u_noc.read_latency = 12;
    scmp_tb.u_noc.write_latency = 6;
    scmp_tb.u_tasks.set_enables(4'hF);
    for (int channel = 0; channel < 4; channel++) begin
      scmp_tb.u_tasks.feed[channel] = 1;
      lane[channel].every_frame = 1;
    end

    // steady window after the first frames are under way
    scmp_tb.u_tasks.core_cycles(4000);
    start_beats = scmp_tb.u_driver.accepted_beats;
    start_cycle = scmp_tb.u_driver.cycle;
    scmp_tb.u_tasks.core_cycles(20000);
    pixels_per_kcycle = (scmp_tb.u_driver.accepted_beats - start_beats) * 8 * 1000
                        / (scmp_tb.u_driver.cycle - start_cycle);
    $display("FIGURE stream_pixels_per_kcycle %0d", pixels_per_kcycle);
    scmp_tb.u_tasks.expect_true(pixels_per_kcycle >= 1900,
                                $sformatf("stream takes %0d pixels per 1,000 cycles, at least 1900", pixels_per_kcycle));
    scmp_tb.u_tasks.wait_all_shown(4'hF, 2, 200);
  endtask

  task automatic standby();
    logic [31:0] data;
    longint axi_busy;
    scmp_tb.watchdog_ns = 60000;
    scmp_tb.u_tasks.expect_register(TOP, 8'h01, 32'hF, 32'd0, "ENABLE after reset");
    scmp_tb.u_tasks.expect_register(TOP, 8'h02, 32'h1FF, 32'h00F, "STATUS after reset");

    // idle first, then tiles for every channel at the 4K60 pacing
    scmp_tb.u_driver.check_ready_high = 1;
    scmp_tb.u_tasks.core_cycles(3000);
    scmp_tb.u_tasks.expect_true(scmp_tb.u_driver.error_count == 0, "cmp_ready stays 1 with no stream traffic");

    // while tiles arrive the intake may run, and takes them at the rate it takes enabled ones
    scmp_tb.u_driver.check_ready_high = 0;
    for (int channel = 0; channel < 4; channel++) begin
      scmp_tb.u_tasks.set_format(channel, 1, 80);
      scmp_tb.u_tasks.queue_frames(channel, 3);
    end
    scmp_tb.u_driver.rate = 1769;
    axi_busy = 0;
    fork
      begin
        repeat (30000) begin
          @(posedge scmp_tb.core_clk);
          if (scmp_tb.axi_awvalid || scmp_tb.axi_wvalid || scmp_tb.axi_arvalid) begin
            axi_busy++;
          end
        end
      end
      begin
        for (int poll = 0; poll < 10; poll++) begin
          scmp_tb.u_tasks.read_register(TOP, 8'h02, data);
          if (data[8:0] != 9'h00F) begin
            scmp_tb.u_tasks.fail($sformatf("STATUS %h in standby", data));
          end
          scmp_tb.u_tasks.read_register(1 + poll % 4, 8'h24, data);
          scmp_tb.u_tasks.ring_cycles(100);
        end
      end
    join
    scmp_tb.u_tasks.expect_true(axi_busy == 0, $sformatf("no AXI valid in standby (%0d cycles seen)", axi_busy));
    scmp_tb.u_tasks.expect_true(scmp_tb.u_driver.accepted_beats * 8000 >= longint'(30000 * 1769) * 98 / 100,
                                $sformatf("%0d stream beats accepted and dropped at the offered rate",
                                          scmp_tb.u_driver.accepted_beats));
    scmp_tb.u_tasks.expect_true(scmp_tb.u_noc.write_beats_done == 0 && scmp_tb.u_noc.read_beats_done == 0,
                                "no AXI transfer in standby");
  endtask

  // frame period of a lane in core cycles
  function automatic longint frame_cycles(input int channel);
    real period;
    period = real'((channel_config[channel].h_active + channel_config[channel].h_front + channel_config[channel].h_sync
                    + channel_config[channel].h_back)
                   * (channel_config[channel].v_active + channel_config[channel].v_front
                      + channel_config[channel].v_sync + channel_config[channel].v_back))
             * scmp_tb.pixel_period[channel];
    return longint'(period / scmp_tb.core_period);
  endfunction

  // channel 2, whose frames are dropped more than four times
  localparam int HANDOVER = 2;

  task automatic handover();
    longint period;
    int vblanks;
    int shown_sequence;
    int dropped_before;
    logic [31:0] data;
    int region;
    int buffers;
    buffers = 8'h16 + 8 * HANDOVER;
    scmp_tb.watchdog_ns = 560000;
    setup_channels(4'b0100, 0);
    period = frame_cycles(HANDOVER);
    scmp_tb.u_driver.rate = 10240 * 1000 / int'(period * 85 / 100);
    scmp_tb.u_tasks.set_enables(4'b0100);
    lane[HANDOVER].every_frame = 1;

    // the first frame after the blanking that follows the enable, so that it is not dropped
    scmp_tb.u_tasks.wait_restart_blanking(HANDOVER, 50);
    scmp_tb.u_tasks.queue_frames(HANDOVER, 1);
    scmp_tb.u_tasks.wait_shown(HANDOVER, 1, 100);
    scmp_tb.u_tasks.read_register(TOP, buffers, data);
    dropped_before = data[15:8];

    // each start of frame about 5% of a frame period before the display's blanking
    for (int frame = 0; frame < 6; frame++) begin
      vblanks = lane[HANDOVER].vblanks;
      while (lane[HANDOVER].vblanks == vblanks) begin
        @(posedge scmp_tb.core_clk);
      end
      scmp_tb.u_driver.queue_frame(HANDOVER, scmp_tb.u_tasks.next_sequence[HANDOVER], -1,
                                   scmp_tb.u_driver.cycle + period - period / 20);
      scmp_tb.u_tasks.next_sequence[HANDOVER]++;
    end
    scmp_tb.u_tasks.wait_shown(HANDOVER, 3, 200);
    scmp_tb.u_tasks.read_register(TOP, buffers, data);
    $display("NOTE handover: %0d distinct frames shown of %0d sent, BUFFERS %h", lane[HANDOVER].distinct_frames,
             scmp_tb.u_driver.frames_done[HANDOVER], data);
    scmp_tb.u_tasks.expect_true(lane[HANDOVER].largest_step <= 2, "the display got at least every second frame");
    scmp_tb.u_tasks.expect_true(lane[HANDOVER].distinct_frames >= 4, $sformatf("%0d distinct frames shown", lane[HANDOVER].distinct_frames));
    scmp_tb.u_tasks.expect_true(8'(data[15:8] - dropped_before) >= 2, $sformatf("%0d frames dropped", 8'(data[15:8] - dropped_before)));

    // back-to-back frames while write responses take 300 cycles
    dropped_before = data[15:8];
    scmp_tb.u_noc.write_latency = 300;
    scmp_tb.u_driver.rate = 0;
    scmp_tb.u_tasks.queue_frames(HANDOVER, 6);
    while (scmp_tb.u_driver.pending[HANDOVER].size() > 0 || scmp_tb.u_driver.active[HANDOVER]) begin
      scmp_tb.u_tasks.core_cycles(100);
    end
    scmp_tb.u_tasks.wait_shown(HANDOVER, 2, 100);
    scmp_tb.u_tasks.read_register(TOP, buffers, data);
    scmp_tb.u_tasks.expect_true(8'(data[15:8] - dropped_before) >= 3,
                                $sformatf("back-to-back frames dropped: %0d", 8'(data[15:8] - dropped_before)));
    scmp_tb.u_noc.write_latency = 10;
    scmp_tb.u_tasks.wait_shown(HANDOVER, 2, 100);

    // a write error: the buffer never becomes ready and the display keeps the last good frame
    shown_sequence = lane[HANDOVER].last_sequence;
    region = scmp_tb.u_noc.last_read_region[HANDOVER] ^ 1;
    scmp_tb.u_noc.write_error_low = scmp_tb.u_noc.region_base[region];
    scmp_tb.u_noc.write_error_high = scmp_tb.u_noc.region_base[region] + 40'(TILE_BYTES);
    scmp_tb.u_noc.write_error_count = 1;
    scmp_tb.u_faults.allowed[3][HANDOVER] = 1;
    scmp_tb.u_driver.rate = 1769;
    scmp_tb.u_tasks.queue_frames(HANDOVER, 1);
    while (scmp_tb.u_driver.pending[HANDOVER].size() > 0 || scmp_tb.u_driver.active[HANDOVER]) begin
      scmp_tb.u_tasks.core_cycles(100);
    end
    scmp_tb.u_tasks.wait_shown(HANDOVER, 3, 100);
    scmp_tb.u_tasks.expect_true(scmp_tb.u_noc.write_errors_delivered == 1, "one write SLVERR delivered");
    scmp_tb.u_tasks.expect_true(scmp_tb.u_faults.seen[3] == 4'b0100, "fault_memory[2] raised by the write error");
    scmp_tb.u_tasks.expect_true(lane[HANDOVER].last_sequence == shown_sequence,
                                $sformatf("display keeps frame %0d, shows %0d", shown_sequence, lane[HANDOVER].last_sequence));
    scmp_tb.u_tasks.expect_register(TOP, 8'h03, 32'hFF, 32'h04, "FAULT after the write error");

    // every frame start that no buffer took is counted, so the count is the frames sent less those written
    scmp_tb.u_tasks.read_register(TOP, buffers, data);
    scmp_tb.u_tasks.expect_true(data[15:8] == 8'(scmp_tb.u_driver.frames_started[HANDOVER] - scmp_tb.u_noc.frame_writes[HANDOVER]),
                                $sformatf("BUFFERS counts %0d dropped frames, %0d started and %0d written", data[15:8],
                                          scmp_tb.u_driver.frames_started[HANDOVER],
                                          scmp_tb.u_noc.frame_writes[HANDOVER]));
  endtask

  function automatic void power_on();
    polling = 0;
  endfunction

endmodule
