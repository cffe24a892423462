// Runs of resets and stops: core_reset, pixel_reset, ring_reset, disable, fault_hold, ring_ready and config_lock
module scmp_tb_runs_reset;
  import scmp_tb_pkg::*;

  localparam int TOP = 0;

  task automatic start_channels(input logic [3:0] mask, input int layer_mask = 0);
    for (int channel = 0; channel < 4; channel++) begin
      if (mask[channel]) begin
        scmp_tb.u_tasks.set_format(channel, 1, 80);
        if (layer_mask[channel]) begin
          scmp_tb.u_tasks.set_layers(channel);
        end
        scmp_tb.u_tasks.program_channel(channel);
        if (layer_mask[channel]) begin
          scmp_tb.u_tasks.load_icons(channel);
        end
      end
    end
    scmp_tb.u_driver.rate = 1769;
    scmp_tb.u_tasks.set_enables(mask);
    for (int channel = 0; channel < 4; channel++) begin
      if (mask[channel]) begin
        scmp_tb.u_tasks.feed[channel] = 1;
        lane[channel].every_frame = 1;
      end
    end
    scmp_tb.u_tasks.wait_all_shown(mask, 2, 200);
  endtask

  // REGION_SIGNATURE of both layers of the channels in the mask, once their regions have been shown
  task automatic check_signatures(input logic [3:0] mask, input string when);
    for (int channel = 0; channel < 4; channel++) begin
      if (mask[channel]) begin
        for (int layer = 0; layer < 2; layer++) begin
          scmp_tb.u_tasks.expect_register(channel + 1, 16 * layer + 8'h0B, 32'hFFFFFFFF, region_signature(channel, layer),
                                          $sformatf("REGION_SIGNATURE of channel %0d layer %0d %s", channel, layer, when));
        end
      end
    end
  endtask

  // wait for a write burst with at least some beats sent and reads outstanding
  task automatic wait_traffic(input int beats, input int timeout_cycles = 2000);
    int cycles;
    cycles = 0;
    while (!(scmp_tb.u_axi_checker.open_write_beats >= beats && scmp_tb.u_noc.reads_outstanding > 0)
           && cycles < timeout_cycles) begin
      @(posedge scmp_tb.core_clk);
      cycles++;
    end
    scmp_tb.u_tasks.expect_true(cycles < timeout_cycles,
                                $sformatf("a write burst has %0d beats sent with %0d reads outstanding",
                                          scmp_tb.u_axi_checker.open_write_beats, scmp_tb.u_noc.reads_outstanding));
  endtask

  task automatic core_reset();
    scmp_tb.watchdog_ns = 300000;
    start_channels(4'hF, 4'b0001);
    wait_traffic(4);

    // core reset alone, the NoC with it; configuration stays in the ring stations
    for (int channel = 0; channel < 4; channel++) begin
      lane_stop(channel);
    end
    @(negedge scmp_tb.core_clk);
    #0.2;
    scmp_tb.core_rst_n = 0;
    for (int channel = 0; channel < 4; channel++) begin
      completed[channel].delete();
    end

    // the NoC offers an R beat and a B response for most of the reset, and neither may be taken
    scmp_tb.u_tasks.core_cycles(8);
    scmp_tb.u_noc.offer_in_reset = 1;
    scmp_tb.u_tasks.core_cycles(48);
    scmp_tb.u_noc.offer_in_reset = 0;
    scmp_tb.u_tasks.core_cycles(8);
    scmp_tb.u_tasks.expect_true(scmp_tb.u_noc.reset_offer_edges >= 40,
                                $sformatf("responses offered on %0d core edges in reset", scmp_tb.u_noc.reset_offer_edges));
    scmp_tb.u_driver.clear_first_accept();

    // both responses offered again from the last cycles of the reset up to the first allowed
    // edge (the fourth after the release), and neither may be taken before it
    scmp_tb.u_noc.offer_in_reset = 1;
    scmp_tb.u_noc.offer_after_release = 3;
    scmp_tb.u_tasks.core_cycles(2);
    @(negedge scmp_tb.core_clk);
    scmp_tb.core_rst_n = 1;
    scmp_tb.u_noc.offer_in_reset = 0;
    for (int channel = 0; channel < 4; channel++) begin
      lane_start(channel);
    end

    // first allowed cycle on the ring and stream ports; the fault bits of STATUS follow the flags that
    // the core reset cleared
    fork
      begin
        logic [31:0] data;
        scmp_tb.u_tasks.read_register(TOP, 8'h01, data);
        scmp_tb.u_tasks.expect_true(data[3:0] == 4'hF, $sformatf("ENABLE kept through the core reset (%h)", data));
        for (int channel = 0; channel < 4; channel++) begin
          scmp_tb.u_tasks.expect_register(channel + 1, 8'h24, 32'h0007FFFF, 32'd0,
                                          $sformatf("STATUS of channel %0d just after the core reset", channel));
        end
      end
      begin
        scmp_tb.u_tasks.core_cycles(8);
        scmp_tb.u_tasks.expect_true(scmp_tb.u_noc.release_offer_edges == 3,
                                    $sformatf("responses offered on %0d core edges after the release, expected 3",
                                              scmp_tb.u_noc.release_offer_edges));
        scmp_tb.u_tasks.expect_true(scmp_tb.u_driver.first_accept_edge == 4,
                                    $sformatf("first beat after core reset taken on edge %0d, expected 4",
                                              scmp_tb.u_driver.first_accept_edge));
      end
    join
    scmp_tb.u_tasks.wait_all_shown(4'hF, 2, 200);
    for (int channel = 0; channel < 4; channel++) begin
      scmp_tb.u_tasks.expect_true(lane[channel].error_count == 0 && lane[channel].frames_shown >= 4,
                                  $sformatf("lane %0d shows clean frames after the core reset", channel));
    end
    scmp_tb.u_tasks.expect_register(TOP, 8'h03, 32'hFF, 32'd0, "FAULT after the core reset");
    check_signatures(4'hF, "after the core reset");
  endtask

  task automatic pixel_reset();
    int shown [4];
    scmp_tb.watchdog_ns = 300000;
    start_channels(4'hF);

    // mid-line of channel 2 with its reads outstanding
    scmp_tb.u_tasks.wait_line(2, 30);
    scmp_tb.u_tasks.core_cycles(60);
    scmp_tb.u_noc.read_data_hold = 1;
    begin
      int cycles;
      cycles = 0;
      while (cycles < 400 && !(scmp_tb.u_noc.ar_region_q.size() > 0
                               && scmp_tb.u_noc.ar_region_q[scmp_tb.u_noc.ar_region_q.size() - 1] / 2 == 2)) begin
        @(posedge scmp_tb.core_clk);
        cycles++;
      end
      scmp_tb.u_tasks.expect_true(cycles < 400, "a read of channel 2 is outstanding");
    end
    for (int channel = 0; channel < 4; channel++) begin
      shown[channel] = lane[channel].frames_shown;
    end
    scmp_tb.u_driver.hold[2] = 1;
    scmp_tb.u_driver.invalidate(2);
    scmp_tb.u_tasks.feed[2] = 0;
    completed[2].delete();
    #1.3;
    scmp_tb.pix_rst_n2 = 0;
    scmp_tb.u_tasks.core_cycles(300);
    scmp_tb.u_noc.read_data_hold = 0;
    scmp_tb.u_tasks.core_cycles(2000);
    @(negedge scmp_tb.pix_clk2);
    scmp_tb.pix_rst_n2 = 1;
    scmp_tb.u_tasks.expect_register(3, 8'h24, 32'h0007FFFF, 32'd0, "STATUS of channel 2 just after its pixel reset");

    // channel 2 runs again before it gets new frames
    scmp_tb.u_tasks.wait_running(4'b0100);
    scmp_tb.u_tasks.core_cycles(100);
    scmp_tb.u_driver.hold[2] = 0;
    scmp_tb.u_tasks.feed[2] = 1;
    scmp_tb.u_tasks.wait_shown(2, 2, 200);
    for (int channel = 0; channel < 4; channel++) begin
      if (channel != 2) begin
        scmp_tb.u_tasks.expect_true(lane[channel].frames_shown > shown[channel] + 2 && lane[channel].error_count == 0,
                                    $sformatf("lane %0d undisturbed by the pixel reset of channel 2", channel));
      end
    end
    scmp_tb.u_tasks.expect_true(lane[2].error_count == 0, "lane 2 shows clean aligned frames after its reset");
    check_signatures(4'hF, "after the pixel reset of channel 2");
  endtask

  // ICON_ADDR is an unconfigured register, so its value shows whether a packet was taken
  task automatic ring_edge_case(input int edge_number, input logic [31:0] value);
    logic [31:0] data;
    bit returns;
    returns = (edge_number == 4);
    @(negedge scmp_tb.ring_clk);
    scmp_tb.ring_rst_n = 0;
    scmp_tb.u_ring.abandon();
    scmp_tb.u_tasks.ring_cycles(3);
    scmp_tb.u_tasks.expect_true(!scmp_tb.ring_ready, "ring_ready is low in ring reset");
    if (edge_number == 0) begin
      void'(scmp_tb.u_ring.queue_packet(TOP, 1, 8'h04, value, 8'h01, 0, 1));
      scmp_tb.u_tasks.ring_cycles(10);
    end
    @(posedge scmp_tb.ring_clk);
    if (edge_number == 1) begin
      void'(scmp_tb.u_ring.queue_packet(TOP, 1, 8'h04, value, 8'h01, 0, 1));
    end
    @(negedge scmp_tb.ring_clk);
    scmp_tb.ring_rst_n = 1;
    for (int edge_index = 1; edge_index < edge_number; edge_index++) begin
      @(posedge scmp_tb.ring_clk);
      if (edge_index == edge_number - 1) begin
        void'(scmp_tb.u_ring.queue_packet(TOP, 1, 8'h04, value, 8'h01, returns, 1));
      end
    end
    scmp_tb.u_tasks.ring_cycles(30);
    scmp_tb.u_tasks.expect_true(scmp_tb.u_ring.ready_seen[1] == 0 && scmp_tb.u_ring.ready_seen[2] == 0
                                && scmp_tb.u_ring.ready_seen[3] == 0 && scmp_tb.u_ring.ready_seen[4] == 1,
                                $sformatf("ring_ready %0d%0d%0d%0d on edges 1 to 4 after ring reset",
                                          scmp_tb.u_ring.ready_seen[1], scmp_tb.u_ring.ready_seen[2],
                                          scmp_tb.u_ring.ready_seen[3], scmp_tb.u_ring.ready_seen[4]));
    scmp_tb.u_tasks.read_register(TOP, 8'h04, data);
    scmp_tb.u_tasks.expect_true((data & 32'h3FF) == (returns ? value : 32'd0),
                                $sformatf("write sent %s leaves ICON_ADDR %h",
                                          edge_number == 0 ? "in ring reset" : $sformatf("at ring edge %0d", edge_number),
                                          data));
  endtask

  task automatic ring_reset();
    logic [31:0] data;
    int held;
    scmp_tb.watchdog_ns = 250000;
    start_channels(4'b0011, 4'b0011);

    // ring reset alone with a write burst half sent and reads outstanding
    scmp_tb.u_noc.write_hold_after_beats = 8;
    scmp_tb.u_noc.read_data_hold = 1;
    scmp_tb.u_noc.write_response_hold = 1;
    wait_traffic(8);
    for (int channel = 0; channel < 2; channel++) begin
      lane_stop(channel);
      scmp_tb.u_tasks.feed[channel] = 0;
      scmp_tb.u_driver.hold[channel] = 1;
      scmp_tb.u_driver.invalidate(channel);
    end
    @(negedge scmp_tb.ring_clk);
    scmp_tb.ring_rst_n = 0;
    scmp_tb.u_ring.abandon();
    scmp_tb.u_tasks.ring_cycles(20);
    scmp_tb.u_noc.write_hold_after_beats = -1;
    scmp_tb.u_noc.read_data_hold = 0;
    @(negedge scmp_tb.ring_clk);
    scmp_tb.ring_rst_n = 1;
    scmp_tb.u_tasks.enable_mask = 4'd0;
    scmp_tb.u_tasks.ring_cycles(4);

    // The channel whose burst was cut waits for its held write responses, so it cannot finish its
    // drain. A ring reset alone leaves its REGION_SIGNATURE as it was, and the stop clears it.
    held = scmp_tb.u_noc.open_burst_channel;
    scmp_tb.u_tasks.expect_true(held == 0 || held == 1, $sformatf("the cut write burst is of channel %0d", held));
    if (held == 0 || held == 1) begin
      scmp_tb.u_tasks.read_register(TOP, 8'h02, data);
      scmp_tb.u_tasks.expect_true(!data[held], $sformatf("channel %0d still drains after the ring reset (STATUS %h)", held, data));
      check_signatures(4'b0001 << held, "after the ring reset, while the channel drains");
    end
    scmp_tb.u_noc.write_response_hold = 0;
    scmp_tb.u_tasks.wait_stopped(4'hF);
    scmp_tb.u_runs_check.expect_signatures_cleared(4'b0011, "after the stop that follows the ring reset");
    scmp_tb.u_tasks.expect_true(scmp_tb.u_noc.partial_tiles(0) == 0 && scmp_tb.u_noc.partial_tiles(1) == 0,
                                $sformatf("the drain leaves no tile part written (%0d of channel 0, %0d of channel 1)",
                                          scmp_tb.u_noc.partial_tiles(0), scmp_tb.u_noc.partial_tiles(1)));
    scmp_tb.u_tasks.expect_register(TOP, 8'h01, 32'hF, 32'd0, "ENABLE after ring reset");
    scmp_tb.u_tasks.expect_register(TOP, 8'h10, 32'hFFFFFFFF, 32'd0, "BASE0_LO of channel 0 after ring reset");
    scmp_tb.u_tasks.expect_register(TOP, 8'h14, 32'hFFFFFFFF, 32'h0870001E, "FRAME of channel 0 after ring reset");
    scmp_tb.u_tasks.expect_register(1, 8'h20, 32'h7FF, 32'd1920, "H_ACTIVE of channel 0 after ring reset");
    scmp_tb.u_tasks.expect_register(1, 8'h00, 32'h3, 32'd0, "LAYER_CTRL of channel 0 after ring reset");
    for (int channel = 0; channel < 4; channel++) begin
      scmp_tb.u_tasks.expect_register(channel + 1, 8'h24, 32'hFFFFFFFF, 32'h80000,
                                      $sformatf("STATUS of stopped channel %0d after ring reset", channel));
    end
    scmp_tb.u_tasks.expect_true(scmp_tb.u_axi_checker.idle(), "AXI idle after the drain");

    // a write in reset and at each of the first four ring edges
    ring_edge_case(0, 32'h155);
    ring_edge_case(1, 32'h1A6);
    ring_edge_case(2, 32'h2B7);
    ring_edge_case(3, 32'h3C8);
    ring_edge_case(4, 32'h1D9);

    // configured again, channel 0 shows a clean frame
    scmp_tb.u_driver.hold[0] = 0;
    scmp_tb.u_tasks.program_channel(0);
    scmp_tb.u_tasks.load_icons(0);
    scmp_tb.u_tasks.set_enables(4'b0001);
    scmp_tb.u_tasks.feed[0] = 1;
    scmp_tb.u_tasks.wait_shown(0, 2, 200);
    check_signatures(4'b0001, "after the ring reset");
  endtask

  // disable mid-frame early in a line, a burst half sent and reads outstanding
  task automatic disable_channel();
    logic [31:0] data;
    logic [31:0] old_blank;
    scmp_tb.watchdog_ns = 250000;
    start_channels(4'b0001, 4'b0001);
    scmp_tb.u_tasks.wait_line(0, 20);
    scmp_tb.u_noc.write_hold_after_beats = 8;
    scmp_tb.u_noc.read_data_hold = 1;
    scmp_tb.u_noc.write_response_hold = 1;
    wait_traffic(8, 400);
    while (!(lane[0].h == 0 && lane[0].v < 60)) begin
      @(posedge scmp_tb.core_clk);
    end
    scmp_tb.u_tasks.feed[0] = 0;
    scmp_tb.u_driver.hold[0] = 1;
    scmp_tb.u_driver.invalidate(0);
    scmp_tb.u_tasks.set_enables(4'b0000);
    scmp_tb.u_tasks.core_cycles(300);
    scmp_tb.u_noc.write_hold_after_beats = -1;
    scmp_tb.u_noc.read_data_hold = 0;

    // write responses held, so the channel is still draining
    old_blank = pack_blank(channel_config[0].h_front, channel_config[0].h_sync, channel_config[0].h_back);
    scmp_tb.u_tasks.read_register(TOP, 8'h02, data);
    scmp_tb.u_tasks.expect_true(!data[0], $sformatf("channel 0 not yet stopped while draining (STATUS %h)", data));
    scmp_tb.u_tasks.write_register(1, 8'h21, pack_blank(5, 4, 3), 1);
    scmp_tb.u_tasks.write_register(TOP, 8'h04, {22'd0, 2'd0, 8'd10});
    scmp_tb.u_tasks.write_register(TOP, 8'h05, 32'hFFFFFFFF);
    scmp_tb.u_tasks.write_register(TOP, 8'h06, 32'hFFFFFFFF, 1);
    scmp_tb.u_ring.flush();
    scmp_tb.u_tasks.read_register(TOP, 8'h02, data);
    scmp_tb.u_tasks.expect_true(!data[0], $sformatf("refused writes were sent while draining (STATUS %h)", data));
    scmp_tb.u_tasks.expect_register(1, 8'h21, 32'hFFFFFF, old_blank, "H_BLANK kept after a refused write");
    scmp_tb.u_noc.write_response_hold = 0;
    scmp_tb.u_tasks.wait_stopped(4'b0001);
    scmp_tb.u_tasks.expect_true(scmp_tb.u_axi_checker.idle(), "AXI idle after the drain");
    scmp_tb.u_tasks.expect_true(scmp_tb.u_noc.partial_tiles(0) == 0,
                                $sformatf("the drain leaves no tile part written (%0d)", scmp_tb.u_noc.partial_tiles(0)));

    // taken once stopped: a new porch, a moved icon and a changed icon row
    scmp_tb.u_tasks.set_format(0, 1, 80, 5, 4, 3);
    channel_config[0].layer[0].x = 44;
    channel_config[0].layer[0].region_x0 = 44;
    channel_config[0].layer[0].region_x1 = 67;
    for (int column = 0; column < icon_edge; column++) begin
      icon[0][0][3][column] = 2'(column % 4);
    end
    scmp_tb.u_tasks.program_channel(0);

    // row 5 of layer 0 is not loaded again, so it shows whether the refused load changed it
    scmp_tb.u_tasks.load_icon_rows(0, 0, 4);
    scmp_tb.u_tasks.load_icon_rows(0, 1, channel_config[0].layer[1].height);
    scmp_tb.u_tasks.expect_register(1, 8'h21, 32'hFFFFFF, pack_blank(5, 4, 3), "H_BLANK taken once stopped");
    scmp_tb.u_driver.hold[0] = 0;
    scmp_tb.u_tasks.set_enables(4'b0001);
    scmp_tb.u_tasks.feed[0] = 1;
    scmp_tb.u_tasks.wait_shown(0, 2, 200);
    scmp_tb.u_tasks.expect_true(lane[0].error_count == 0, "clean frames after the re-enable");
  endtask

  // core reset alone for a number of core cycles, with the bench's view of every enabled channel
  task automatic core_reset_pulse(input int cycles);
    logic [3:0] enabled;
    enabled = scmp_tb.u_tasks.enable_mask;
    for (int channel = 0; channel < 4; channel++) begin
      if (enabled[channel]) begin
        lane_stop(channel);
      end
    end
    @(negedge scmp_tb.core_clk);
    #0.2;
    scmp_tb.core_rst_n = 0;
    for (int channel = 0; channel < 4; channel++) begin
      completed[channel].delete();
    end
    scmp_tb.u_tasks.core_cycles(cycles);
    @(negedge scmp_tb.core_clk);
    scmp_tb.core_rst_n = 1;
    for (int channel = 0; channel < 4; channel++) begin
      if (enabled[channel]) begin
        lane_start(channel);
      end
    end
  endtask

  // Pixel reset of a fed channel for a time in ns, and the stream held until the channel runs again.
  // The stream's frame and its writes end first, because the restart check takes every write after
  // the release as the channel's first, and a short reset can end before the channel has drained.
  task automatic pixel_reset_pulse(input int channel, input real reset_ns);
    scmp_tb.u_tasks.feed[channel] = 0;
    scmp_tb.u_driver.hold[channel] = 1;
    while (scmp_tb.u_driver.active[channel]) begin
      scmp_tb.u_tasks.core_cycles(16);
    end
    scmp_tb.u_tasks.core_cycles(600);
    completed[channel].delete();
    #1.3;
    case (channel)
      0: scmp_tb.pix_rst_n0 = 0;
      1: scmp_tb.pix_rst_n1 = 0;
      2: scmp_tb.pix_rst_n2 = 0;
      default: scmp_tb.pix_rst_n3 = 0;
    endcase
    #(reset_ns);
    case (channel)
      0: scmp_tb.pix_rst_n0 = 1;
      1: scmp_tb.pix_rst_n1 = 1;
      2: scmp_tb.pix_rst_n2 = 1;
      default: scmp_tb.pix_rst_n3 = 1;
    endcase
    scmp_tb.u_tasks.core_cycles(2000);
    scmp_tb.u_tasks.wait_running(4'b0001 << channel);
    scmp_tb.u_driver.hold[channel] = 0;
    scmp_tb.u_tasks.feed[channel] = 1;
    scmp_tb.u_tasks.wait_shown(channel, 1, 60);
  endtask

  // A channel's fault pins stay set through a stop and fall only when it is enabled again or in a
  // core reset. A pixel reset stops the channel as a disable does, but without the enable going to 0,
  // so fault_memory of channels 0 and 3 must stay set through pixel resets of 30 ns, 1 us and 10 us.
  // Each channel's control keeps its own record of the enable, so two channels are held.
  localparam int HELD [2] = '{0, 3};
  localparam logic [3:0] HELD_MASK = 4'b1001;
  localparam real HOLD_PULSES_NS [3] = '{30.0, 1000.0, 10000.0};

  // one write SLVERR in the buffer that a channel is not showing
  task automatic write_error(input int channel);
    int region;
    int cycles;
    int delivered;
    region = scmp_tb.u_noc.last_read_region[channel] ^ 1;
    delivered = scmp_tb.u_noc.write_errors_delivered;
    scmp_tb.u_noc.write_error_low = scmp_tb.u_noc.region_base[region];
    scmp_tb.u_noc.write_error_high = scmp_tb.u_noc.region_base[region] + 40'(TILE_BYTES);
    scmp_tb.u_noc.write_error_count = 1;
    scmp_tb.u_faults.allowed[3][channel] = 1;
    cycles = 0;
    while (!scmp_tb.fault_memory[channel] && cycles < 40000) begin
      scmp_tb.u_tasks.core_cycles(16);
      cycles += 16;
    end
    scmp_tb.u_tasks.expect_true(scmp_tb.fault_memory[channel] && scmp_tb.u_noc.write_errors_delivered > delivered,
                                $sformatf("a write SLVERR of channel %0d raises fault_memory[%0d]", channel, channel));
  endtask

  // pixel resets of both held channels at once
  task automatic held_pixel_resets(input real reset_ns);
    fork
      pixel_reset_pulse(HELD[0], reset_ns);
      pixel_reset_pulse(HELD[1], reset_ns);
    join
    foreach (HELD[index]) begin
      scmp_tb.u_tasks.expect_true(scmp_tb.fault_memory[HELD[index]],
                                  $sformatf("fault_memory[%0d] stays set through a pixel reset of %0.0f ns", HELD[index], reset_ns));
    end
  endtask

  task automatic fault_hold();
    scmp_tb.watchdog_ns = 300000;
    foreach (HELD[index]) begin
      scmp_tb.u_tasks.set_format(HELD[index], 1, 20, 3, 3, 2, 1, 1, 1);
      scmp_tb.u_tasks.program_channel(HELD[index]);
    end
    scmp_tb.u_ring.flush();
    scmp_tb.u_driver.rate = 1769;
    scmp_tb.u_tasks.set_enables(HELD_MASK);
    foreach (HELD[index]) begin
      scmp_tb.u_tasks.feed[HELD[index]] = 1;
      lane[HELD[index]].every_frame = 1;
    end
    scmp_tb.u_tasks.wait_all_shown(HELD_MASK, 2, 60);
    foreach (HELD[index]) begin
      write_error(HELD[index]);
    end
    foreach (HOLD_PULSES_NS[index]) begin
      held_pixel_resets(HOLD_PULSES_NS[index]);
    end
    scmp_tb.u_tasks.expect_register(TOP, 8'h01, 32'hF, 32'(HELD_MASK), "ENABLE kept through the pixel resets");

    // a stop keeps the pins and the next enable clears them
    foreach (HELD[index]) begin
      scmp_tb.u_tasks.feed[HELD[index]] = 0;
      scmp_tb.u_driver.hold[HELD[index]] = 1;
      scmp_tb.u_driver.invalidate(HELD[index]);
    end
    scmp_tb.u_tasks.set_enables(4'b0000);
    scmp_tb.u_tasks.wait_stopped(HELD_MASK);
    scmp_tb.u_tasks.expect_true((scmp_tb.fault_memory & HELD_MASK) == HELD_MASK,
                                $sformatf("fault_memory %b stays set on channels 0 and 3 through the stop", scmp_tb.fault_memory));
    scmp_tb.u_tasks.set_enables(HELD_MASK);
    scmp_tb.u_tasks.expect_true((scmp_tb.fault_memory & HELD_MASK) == 4'd0,
                                $sformatf("the enable clears fault_memory of channels 0 and 3 (now %b)", scmp_tb.fault_memory));
    foreach (HELD[index]) begin
      scmp_tb.u_driver.hold[HELD[index]] = 0;
      scmp_tb.u_tasks.feed[HELD[index]] = 1;
    end
    scmp_tb.u_tasks.wait_all_shown(HELD_MASK, 2, 60);

    // raised again, kept through a pixel reset of 100 ns, and cleared by a core reset
    foreach (HELD[index]) begin
      write_error(HELD[index]);
    end
    held_pixel_resets(100.0);
    core_reset_pulse(64);
    scmp_tb.u_tasks.core_cycles(8);
    scmp_tb.u_tasks.expect_true((scmp_tb.fault_memory & HELD_MASK) == 4'd0,
                                $sformatf("the core reset clears fault_memory of channels 0 and 3 (now %b)", scmp_tb.fault_memory));
    foreach (HELD[index]) begin
      scmp_tb.u_faults.allowed[3][HELD[index]] = 0;
    end
    scmp_tb.u_tasks.wait_all_shown(HELD_MASK, 2, 60);
    foreach (HELD[index]) begin
      scmp_tb.u_tasks.expect_true(lane[HELD[index]].error_count == 0,
                                  $sformatf("lane %0d shows clean frames after the resets", HELD[index]));
    end
  endtask

  // ring_ready must be low at every ring edge at which ring_rst_n is low, the first one included.
  // ring_rst_n falls at five places between two rising edges of ring_clk, with the ring idle and with
  // reads on their way round it, and the master's monitor judges every edge in reset. After each
  // reset the first read is answered.
  localparam real RING_OFFSETS_NS [5] = '{0.6, 2.5, 5.0, 7.4, 9.6};

  task automatic ring_ready();
    int edges;
    scmp_tb.watchdog_ns = 60000;
    edges = 0;
    for (int traffic = 0; traffic < 2; traffic++) begin
      foreach (RING_OFFSETS_NS[index]) begin
        if (traffic == 1) begin
          for (int packet = 0; packet < 4; packet++) begin
            void'(scmp_tb.u_ring.read_start(TOP, 8'h00));
          end
          scmp_tb.u_tasks.ring_cycles(3 + 2 * index);
        end
        @(posedge scmp_tb.ring_clk);
        #(RING_OFFSETS_NS[index]);
        scmp_tb.ring_rst_n = 0;
        scmp_tb.u_ring.abandon();
        for (int count = 0; count < 4; count++) begin
          @(posedge scmp_tb.ring_clk);
          edges++;
        end
        @(negedge scmp_tb.ring_clk);
        scmp_tb.ring_rst_n = 1;
        scmp_tb.u_tasks.ring_cycles(6);
        scmp_tb.u_tasks.expect_register(TOP, 8'h00, 32'hFFFFFFFF, 32'h53434D50,
                                        $sformatf("ID after a ring reset from %0.1f ns past an edge, %s", RING_OFFSETS_NS[index],
                                                  traffic == 1 ? "with reads on the ring" : "ring idle"));
      end
    end
    scmp_tb.u_tasks.expect_true(scmp_tb.u_ring.ready_in_reset == 0,
                                $sformatf("ring_ready low at the %0d ring edges in reset (%0d high)", edges,
                                          scmp_tb.u_ring.ready_in_reset));
  endtask

  // Configuration writes and icon loads are refused unless the channel is stopped with its ENABLE
  // bit at 0. A pixel reset or a core reset stops a channel with its bit still 1, and the channel
  // starts again by itself when the reset ends, so writes in that time must be refused and change
  // nothing. Once the bit is 0 and STATUS shows the channel stopped they are taken.
  localparam int LOCKED = 2;

  // H_BLANK, FRAME and an icon row of a channel, each written with a value that differs from the
  // mirror; refused leaves the registers and the icon store as the mirror has them
  task automatic configuration_writes(input int channel, input bit refused, input string when);
    logic [31:0] frame_value;
    logic [63:0] icon_data;
    frame_value = {4'd0, 12'(channel_config[channel].lines + 8), 11'd0, 5'(channel_config[channel].tiles_per_row + 1)};
    scmp_tb.u_tasks.write_register(channel + 1, 8'h21, pack_blank(5, 4, 3), refused);
    scmp_tb.u_tasks.write_register(TOP, 8'h14 + 8 * channel, frame_value, refused);
    if (channel_config[channel].layer[0].enable) begin
      icon_data = ~icon_word(channel, 4);
      scmp_tb.u_tasks.write_register(TOP, 8'h04, {22'd0, 2'(channel), 8'd4});
      scmp_tb.u_tasks.write_register(TOP, 8'h05, icon_data[31:0]);
      scmp_tb.u_tasks.write_register(TOP, 8'h06, icon_data[63:32], refused);
    end
    scmp_tb.u_ring.flush();
    if (refused) begin
      scmp_tb.u_tasks.expect_register(channel + 1, 8'h21, 32'hFFFFFF,
                                      pack_blank(channel_config[channel].h_front, channel_config[channel].h_sync,
                                                 channel_config[channel].h_back),
                                      $sformatf("H_BLANK of channel %0d kept after a refused write %s", channel, when));
      scmp_tb.u_tasks.expect_register(TOP, 8'h14 + 8 * channel, 32'h0FFF001F,
                                      {4'd0, 12'(channel_config[channel].lines), 11'd0, 5'(channel_config[channel].tiles_per_row)},
                                      $sformatf("FRAME of channel %0d kept after a refused write %s", channel, when));
    end else begin
      scmp_tb.u_tasks.expect_register(channel + 1, 8'h21, 32'hFFFFFF, pack_blank(5, 4, 3),
                                      $sformatf("H_BLANK of channel %0d taken %s", channel, when));
      scmp_tb.u_tasks.expect_register(TOP, 8'h14 + 8 * channel, 32'h0FFF001F, frame_value,
                                      $sformatf("FRAME of channel %0d taken %s", channel, when));
    end
  endtask

  // STATUS of the top until the channels in the mask show stopped, without taking the lanes off
  task automatic poll_stopped(input logic [3:0] mask, input string when);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      scmp_tb.u_tasks.read_register(TOP, 8'h02, status);
      polls++;
    end while ((status[3:0] & mask) != mask && polls < 40);
    scmp_tb.u_tasks.expect_true((status[3:0] & mask) == mask,
                                $sformatf("STATUS %h shows channels %b stopped %s", status, mask, when));
  endtask

  task automatic config_lock();
    for (int channel = 0; channel < 4; channel++) begin
      scmp_tb.u_tasks.set_format(channel, 1, 20, 3, 3, 2, 1, 1, 1);
    end
    scmp_tb.u_tasks.set_layers(LOCKED, 40, 4);
    scmp_tb.watchdog_ns = 300000;
    for (int channel = 0; channel < 4; channel++) begin
      scmp_tb.u_tasks.program_channel(channel);
    end
    scmp_tb.u_tasks.load_icons(LOCKED);
    scmp_tb.u_driver.rate = 1769;
    scmp_tb.u_tasks.set_enables(4'hF);
    for (int channel = 0; channel < 4; channel++) begin
      scmp_tb.u_tasks.feed[channel] = 1;
      lane[channel].every_frame = 1;
    end
    scmp_tb.u_tasks.wait_all_shown(4'hF, 2, 100);

    // pixel reset of channel 2 with its ENABLE bit kept
    scmp_tb.u_tasks.feed[LOCKED] = 0;
    scmp_tb.u_driver.hold[LOCKED] = 1;
    scmp_tb.u_driver.invalidate(LOCKED);
    completed[LOCKED].delete();
    #1.3;
    scmp_tb.pix_rst_n2 = 0;
    scmp_tb.u_tasks.core_cycles(2250);
    poll_stopped(4'b0001 << LOCKED, "in its pixel reset");
    scmp_tb.u_tasks.expect_register(TOP, 8'h01, 32'hF, 32'hF, "ENABLE in the pixel reset of channel 2");
    configuration_writes(LOCKED, 1, "in the pixel reset with ENABLE bit 2 set");
    @(negedge scmp_tb.pix_clk2);
    scmp_tb.pix_rst_n2 = 1;
    scmp_tb.u_tasks.core_cycles(2000);
    scmp_tb.u_tasks.wait_running(4'b0001 << LOCKED);
    scmp_tb.u_driver.hold[LOCKED] = 0;
    scmp_tb.u_tasks.feed[LOCKED] = 1;
    scmp_tb.u_tasks.wait_shown(LOCKED, 2, 60);
    scmp_tb.u_tasks.expect_true(lane[LOCKED].error_count == 0,
                                "lane 2 shows its frames with the timing and icon it had before the pixel reset");

    // core reset with every ENABLE bit set
    for (int channel = 0; channel < 4; channel++) begin
      lane_stop(channel);
    end
    @(negedge scmp_tb.core_clk);
    #0.2;
    scmp_tb.core_rst_n = 0;
    for (int channel = 0; channel < 4; channel++) begin
      completed[channel].delete();
    end
    scmp_tb.u_tasks.core_cycles(2250);
    poll_stopped(4'hF, "in core reset");
    configuration_writes(0, 1, "in core reset with ENABLE bit 0 set");
    configuration_writes(LOCKED, 1, "in core reset with ENABLE bit 2 set");
    @(negedge scmp_tb.core_clk);
    scmp_tb.core_rst_n = 1;
    for (int channel = 0; channel < 4; channel++) begin
      lane_start(channel);
    end
    scmp_tb.u_tasks.wait_all_shown(4'hF, 2, 100);
    for (int channel = 0; channel < 4; channel++) begin
      scmp_tb.u_tasks.expect_true(lane[channel].error_count == 0,
                                  $sformatf("lane %0d shows its frames as configured before the core reset", channel));
    end

    // taken once ENABLE bit 2 is 0 and STATUS shows the channel stopped
    scmp_tb.u_tasks.feed[LOCKED] = 0;
    scmp_tb.u_driver.hold[LOCKED] = 1;
    scmp_tb.u_driver.invalidate(LOCKED);
    scmp_tb.u_tasks.set_enables(4'hF & ~(4'b0001 << LOCKED));
    scmp_tb.u_tasks.wait_stopped(4'b0001 << LOCKED);
    configuration_writes(LOCKED, 0, "once channel 2 is disabled and stopped");
    scmp_tb.u_tasks.set_format(LOCKED, 1, 20, 5, 4, 3, 1, 1, 1);
    for (int column = 0; column < icon_edge; column++) begin
      icon[LOCKED][0][2][column] = ~icon[LOCKED][0][2][column];
    end
    scmp_tb.u_tasks.program_channel(LOCKED);
    scmp_tb.u_tasks.load_icon_rows(LOCKED, 0, 1, 0, 2);
    scmp_tb.u_tasks.set_enables(4'hF);
    scmp_tb.u_driver.hold[LOCKED] = 0;
    scmp_tb.u_tasks.feed[LOCKED] = 1;
    scmp_tb.u_tasks.wait_shown(LOCKED, 2, 60);
    scmp_tb.u_tasks.expect_true(lane[LOCKED].error_count == 0, "lane 2 shows the new porches and icon row");
  endtask

endmodule
