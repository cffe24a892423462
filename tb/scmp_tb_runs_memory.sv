// Runs of the read path: ecc, underflow, late_read and counters
module scmp_tb_runs_memory;
  import scmp_tb_pkg::*;

  localparam int TOP = 0;
  localparam int CRC = 0;
  localparam int UNDERFLOW = 2;
  localparam int MEMORY = 3;

  // flip one bit of a line word or of its check byte on the next read
  function automatic void flip(input logic [39:0] base, input int line, input int word, input int bit_index,
                               input bit check_byte);
    logic [34:0] beat;
    int position;
    if (check_byte) begin
      beat = 35'((base + 40'(CHECK_OFFSET + line * 64 + (word / 32) * 32)) >> 5);
      position = (word % 32) * 8 + bit_index;
    end else begin
      beat = 35'((base + 40'(line * 512 + (word / 4) * 32)) >> 5);
      position = (word % 4) * 64 + bit_index;
    end
    if (!scmp_tb.u_noc.flip_mask.exists(beat)) begin
      scmp_tb.u_noc.flip_mask[beat] = '0;
    end
    scmp_tb.u_noc.flip_mask[beat][position] = ~scmp_tb.u_noc.flip_mask[beat][position];
  endfunction

  task automatic ecc();
    logic [39:0] base;
    scmp_tb.watchdog_ns = 700000;
    scmp_tb.u_runs_check.start_channel(0, 1, 80, 0);
    scmp_tb.u_runs_check.start_channel(1, 1, 80, 0);
    scmp_tb.u_runs_check.run_channels(4'b0011);
    scmp_tb.u_runs_check.settle(4'b0011);

    // single errors in data and check bytes, after this frame has read those lines
    scmp_tb.u_tasks.wait_line(0, 70);
    base = scmp_tb.u_runs_check.shown_base(0);
    flip(base, 30, 3, 17, 0);
    flip(base, 40, 2, 5, 1);
    flip(base, 50, 9, 60, 0);
    flip(base, 55, 40, 0, 1);

    // every data bit and every check bit at each of the four word places of a beat
    for (int word = 0; word < 256; word++) begin
      flip(base, 56 + word / 64, word % 64, (word / 64) * 16 + (word % 64) / 4, 0);
    end
    for (int word = 0; word < 32; word++) begin
      flip(base, 60, word, word / 4, 1);
    end
    scmp_tb.u_tasks.wait_shown(0, 2, 100);
    scmp_tb.u_tasks.expect_true(scmp_tb.u_noc.flips_delivered == 69,
                                $sformatf("%0d beats with single-bit errors read, expected 69", scmp_tb.u_noc.flips_delivered));
    scmp_tb.u_tasks.expect_register(TOP, 8'h15, 32'hFFFF, 32'd292, "ECC_COUNT of channel 0 counts 292 corrected words");
    scmp_tb.u_tasks.expect_true(lane[0].error_count == 0, "corrected pixels are right");

    // A double error on channel 0 and a read error response on channel 1. The uncorrectable word
    // reaches the partition wrong, so tile 0's CRC differs too. The data of an error response is
    // not defined, so a CRC fault on channel 1 is allowed but not required.
    scmp_tb.u_faults.allowed[MEMORY] = 4'b0011;
    scmp_tb.u_faults.allowed[CRC] = 4'b0011;
    scmp_tb.u_tasks.wait_line(0, 70);
    dont_care_line[0] = 20;
    flip(scmp_tb.u_runs_check.shown_base(0), 20, 6, 3, 0);
    flip(scmp_tb.u_runs_check.shown_base(0), 20, 6, 44, 0);
    scmp_tb.u_tasks.wait_line(1, 70);
    dont_care_line[1] = 33;
    scmp_tb.u_noc.read_error_low = scmp_tb.u_runs_check.shown_base(1) + 40'(33 * 512);
    scmp_tb.u_noc.read_error_high = scmp_tb.u_runs_check.shown_base(1) + 40'(34 * 512);
    scmp_tb.u_noc.read_error_count = 1;
    scmp_tb.u_tasks.wait_shown(0, 1, 100);
    scmp_tb.u_tasks.wait_shown(1, 2, 100);
    scmp_tb.u_tasks.expect_true(scmp_tb.u_faults.seen[MEMORY] == 4'b0011,
                                $sformatf("double error and read SLVERR raise fault_memory (%b)",
                                          scmp_tb.u_faults.seen[MEMORY]));
    scmp_tb.u_tasks.expect_true(scmp_tb.u_noc.read_errors_delivered == 1, "one read SLVERR delivered");
    scmp_tb.u_tasks.expect_true(scmp_tb.u_faults.seen[CRC][0], "the uncorrectable word also raises fault_crc[0]");
    scmp_tb.u_tasks.expect_register(TOP, 8'h15, 32'hFFFF, 32'd292, "ECC_COUNT does not count the double error");
    scmp_tb.u_tasks.expect_register(TOP, 8'h1D, 32'hFFFF, 32'd0, "ECC_COUNT of channel 1");
    scmp_tb.u_tasks.expect_register(TOP, 8'h03, 32'hFF, 32'h03, "FAULT shows both memory faults");

    // Every line word of channel 0 is read with one bit flipped until well past 65,535 corrected
    // words. The count must stop at 0xFFFF, and the pixels must still be right.
    scmp_tb.u_noc.flip_every_word_channel = 0;
    while (scmp_tb.u_noc.words_flipped < 66000 && scmp_tb.within_watchdog()) begin
      scmp_tb.u_tasks.core_cycles(256);
    end
    scmp_tb.u_noc.flip_every_word_channel = -1;
    scmp_tb.u_tasks.core_cycles(200);
    scmp_tb.u_tasks.expect_register(TOP, 8'h15, 32'hFFFFFFFF, 32'h0000FFFF,
                                    $sformatf("ECC_COUNT of channel 0 saturates after %0d more corrected words",
                                              scmp_tb.u_noc.words_flipped));
    scmp_tb.u_tasks.expect_true(lane[0].error_count == 0, "pixels right with every line word corrected");
  endtask

  task automatic underflow();
    logic [31:0] data;
    int blanks;
    int vblanks;
    longint rise_before;
    logic [15:0] count_before;
    scmp_tb.watchdog_ns = 420000;
    scmp_tb.u_runs_check.start_channel(1, 1, 80, 0);
    scmp_tb.u_runs_check.run_channels(4'b0010);
    scmp_tb.u_tasks.wait_shown(1, 2, 200);

    // reads stall from line 10 until the lane has run dry
    lane[1].underflow_allowed = 1;
    lane[1].every_frame = 0;
    scmp_tb.u_faults.allowed[UNDERFLOW][1] = 1;
    scmp_tb.u_tasks.wait_line(1, 10);
    scmp_tb.u_noc.read_stall = 1;
    while (lane[1].underflow_blanks == 0 && lane[1].v < 79) begin
      scmp_tb.u_tasks.core_cycles(20);
    end
    scmp_tb.u_noc.read_stall = 0;
    scmp_tb.u_tasks.expect_true(lane[1].underflow_blanks == 1,
                                $sformatf("lane 1 blanked mid-frame at line %0d", lane[1].v));
    scmp_tb.u_tasks.core_cycles(100);
    scmp_tb.u_tasks.expect_true(scmp_tb.u_faults.seen[UNDERFLOW] == 4'b0010, "fault_underflow[1] raised");
    lane[1].underflow_allowed = 0;
    scmp_tb.u_tasks.wait_shown(1, 2, 150);
    scmp_tb.u_tasks.expect_true(lane[1].error_count == 0, "the next shown frames start aligned");
    scmp_tb.u_tasks.read_register(2, 8'h24, data);
    scmp_tb.u_tasks.expect_true(data[15:0] >= 1 && data[18],
                                $sformatf("STATUS of channel 1 counts the underflow (%h)", data));
    count_before = data[15:0];

    // fault pin through a stop and the next enable
    scmp_tb.u_tasks.feed[1] = 0;
    scmp_tb.u_driver.hold[1] = 1;
    scmp_tb.u_driver.invalidate(1);
    scmp_tb.u_tasks.set_enables(4'b0000);
    scmp_tb.u_tasks.wait_stopped(4'b0010);
    scmp_tb.u_tasks.expect_true(scmp_tb.fault_underflow == 4'b0010, "fault_underflow[1] stays set through the stop");
    scmp_tb.u_tasks.expect_register(2, 8'h24, 32'h00070000, 32'd0, "the stop's channel reset clears the fault bits of STATUS");

    // the underflow count reads its value before the stop or 0 until the next underflow
    scmp_tb.u_tasks.read_register(2, 8'h24, data);
    scmp_tb.u_tasks.expect_true(data[15:0] == count_before || data[15:0] == 16'd0,
                                $sformatf("underflow count of channel 1 after the stop reads %0d, the %0d before it or 0",
                                          data[15:0], count_before));
    scmp_tb.u_tasks.set_enables(4'b0010);
    scmp_tb.u_driver.hold[1] = 0;
    scmp_tb.u_tasks.feed[1] = 1;
    lane[1].every_frame = 1;
    scmp_tb.u_tasks.wait_shown(1, 1, 200);
    scmp_tb.u_tasks.read_register(2, 8'h24, data);
    scmp_tb.u_tasks.expect_true(data[15:0] == count_before || data[15:0] == 16'd0,
                                $sformatf("underflow count of channel 1 after the enable reads %0d, the %0d before the stop or 0",
                                          data[15:0], count_before));

    // Reads stall from line 10 until the lane is past the next start of vertical blanking, so the rest
    // of the frame reaches the partition only after that blanking, ahead of the next scan's first word.
    lane[1].underflow_allowed = 1;
    lane[1].every_frame = 0;
    blanks = lane[1].underflow_blanks;
    rise_before = scmp_tb.u_faults.rise_cycle[UNDERFLOW][1];
    scmp_tb.u_tasks.wait_line(1, 10);
    scmp_tb.u_noc.read_stall = 1;
    vblanks = lane[1].vblanks;
    while (lane[1].vblanks == vblanks) begin
      scmp_tb.u_tasks.core_cycles(20);
    end
    scmp_tb.u_tasks.core_cycles(400);
    scmp_tb.u_noc.read_stall = 0;
    scmp_tb.u_tasks.expect_true(lane[1].underflow_blanks == blanks + 1,
                                "lane 1 blanked mid-frame while reads stall past the blanking");
    vblanks = lane[1].vblanks;
    while (lane[1].vblanks == vblanks) begin
      scmp_tb.u_tasks.core_cycles(20);
    end
    lane[1].underflow_allowed = 0;
    scmp_tb.u_tasks.wait_shown(1, 2, 150);
    scmp_tb.u_tasks.expect_true(lane[1].error_count == 0, "the frames after the late scan are shown aligned and clean");
    scmp_tb.u_tasks.expect_true(scmp_tb.fault_underflow == 4'b0010 && scmp_tb.u_faults.rise_cycle[UNDERFLOW][1] != rise_before,
                                "fault_underflow[1] raised again after the enable cleared it");

    // the count starts again from 0 at the stop, so it holds only the underflows since the enable
    scmp_tb.u_tasks.read_register(2, 8'h24, data);
    scmp_tb.u_tasks.expect_true(data[15:0] >= 1 && int'(data[15:0]) <= lane[1].underflow_blanks - blanks,
                                $sformatf("underflow count of channel 1 reads %0d after %0d underflow blanks since the enable",
                                          data[15:0], lane[1].underflow_blanks - blanks));
    pixel_reset_at_enable();
    underflow_others();
  endtask

  // Channels 0, 2 and 3 each run dry once in frames of 20 lines, and each STATUS counts it. Reads
  // stall for all of them at once, so a channel may also blank a frame or count more than one.
  localparam logic [3:0] OTHERS = 4'b1101;

  task automatic underflow_others();
    logic [31:0] data;
    scmp_tb.u_tasks.feed[1] = 0;
    scmp_tb.u_driver.hold[1] = 1;
    scmp_tb.u_driver.invalidate(1);
    scmp_tb.u_tasks.set_enables(4'b0000);
    scmp_tb.u_tasks.wait_stopped(4'b0010);
    for (int channel = 0; channel < 4; channel++) begin
      if (OTHERS[channel]) begin
        scmp_tb.u_runs_check.start_channel(channel, 1, 20, 0);
        lane[channel].underflow_allowed = 1;
        scmp_tb.u_faults.allowed[UNDERFLOW][channel] = 1;
      end
    end
    scmp_tb.u_runs_check.run_channels(OTHERS);
    for (int channel = 0; channel < 4; channel++) begin
      lane[channel].every_frame = 0;
    end

    // A stall from line 1 of a shown frame runs the lane dry before the frame ends, because the
    // prefetch buffer holds at most 16 lines of a one-tile frame.
    for (int channel = 0; channel < 4; channel++) begin
      if (OTHERS[channel]) begin
        int blanks;
        scmp_tb.u_tasks.wait_shown(channel, 1, 50);
        blanks = lane[channel].underflow_blanks;
        scmp_tb.u_tasks.wait_line(channel, 1);
        scmp_tb.u_noc.read_stall = 1;
        while (lane[channel].underflow_blanks == blanks && lane[channel].v < 19) begin
          scmp_tb.u_tasks.core_cycles(20);
        end
        scmp_tb.u_noc.read_stall = 0;
        scmp_tb.u_tasks.expect_true(lane[channel].underflow_blanks > blanks,
                                    $sformatf("lane %0d blanked mid-frame at line %0d", channel, lane[channel].v));
      end
    end
    scmp_tb.u_tasks.core_cycles(100);
    for (int channel = 0; channel < 4; channel++) begin
      if (OTHERS[channel]) begin
        scmp_tb.u_tasks.read_register(channel + 1, 8'h24, data);
        scmp_tb.u_tasks.expect_true(data[15:0] >= 1 && data[18],
                                    $sformatf("STATUS of channel %0d counts its underflow (%h)", channel, data));
      end
    end
  endtask

  // The held fault pin falls in the first cycles of the next enable, which no other port shows, and
  // pix_rst_n1 is asserted right then. The channel must stop as for a disable, stay stopped while
  // the pixel reset lasts, and start again with clean frames once it ends.
  bit     enable_reset_done = 0;
  bit     enable_pin_fell = 0;
  longint enable_fall_cycle = -1;

  task automatic pixel_reset_at_enable();
    logic [31:0] data;
    scmp_tb.u_tasks.feed[1] = 0;
    scmp_tb.u_driver.hold[1] = 1;
    scmp_tb.u_driver.invalidate(1);
    scmp_tb.u_tasks.set_enables(4'b0000);
    scmp_tb.u_tasks.wait_stopped(4'b0010);
    scmp_tb.u_tasks.expect_true(scmp_tb.fault_underflow == 4'b0010, "fault_underflow[1] set before the enable");
    fork
      begin
        int cycles;
        cycles = 0;
        while (scmp_tb.fault_underflow[1] && cycles < 5000) begin
          @(posedge scmp_tb.core_clk);
          cycles++;
        end
        enable_pin_fell = !scmp_tb.fault_underflow[1];
        enable_fall_cycle = scmp_tb.u_faults.cycle;
        #0.2;
        scmp_tb.pix_rst_n1 = 0;
        enable_reset_done = 1;
      end
    join_none
    scmp_tb.u_tasks.set_enables(4'b0010);
    scmp_tb.u_faults.allowed[UNDERFLOW][1] = 0;
    scmp_tb.u_tasks.expect_true(enable_reset_done && enable_pin_fell,
                                $sformatf("pix_rst_n1 asserted as the enable clears fault_underflow[1] (cycle %0d)",
                                          enable_fall_cycle));

    // stopped as for a disable while the pixel reset lasts, with the enable kept
    scmp_tb.u_tasks.core_cycles(300);
    scmp_tb.u_tasks.read_register(TOP, 8'h02, data);
    scmp_tb.u_tasks.expect_true(data[1] && !data[5],
                                $sformatf("channel 1 stopped and not running in its pixel reset (STATUS %h)", data));
    scmp_tb.u_tasks.expect_register(TOP, 8'h01, 32'hF, 32'h2, "ENABLE kept through the pixel reset");
    @(negedge scmp_tb.pix_clk1);
    scmp_tb.pix_rst_n1 = 1;

    // the channel starts again at the next blanking and shows clean frames
    scmp_tb.u_tasks.wait_running(4'b0010);
    scmp_tb.u_driver.hold[1] = 0;
    scmp_tb.u_tasks.feed[1] = 1;
    lane[1].every_frame = 1;
    scmp_tb.u_tasks.wait_shown(1, 2, 200);
    scmp_tb.u_tasks.expect_true(lane[1].error_count == 0, "lane 1 shows clean frames after a pixel reset in its enable");
    scmp_tb.u_tasks.expect_true(scmp_tb.u_tasks.channel_faults(1) == 5'd0,
                                $sformatf("no fault pin of channel 1 after the pixel reset (%b)",
                                          scmp_tb.u_tasks.channel_faults(1)));
  endtask

  // The lane keeps its frame and the take at each start of blanking restarts the reads, so a shown
  // frame's first word must come from the read issued after its own take (the lane checker judges
  // every frame of these runs). Channel 0 at 297 MHz shows frames of 2 tiles by 64 lines, with lines of
  // 128 + 4 + 3 + 5 cycles and 64 + 2 + 2 + 3 lines a frame (33.5 us), and the stream sends about one
  // frame a frame period.
  localparam int LATE = 0;

  // Frame starts of a lane are counted from a mark. The next task waits for the first frame that
  // starts after the mark and tells whether it is shown, then moves the mark to it.
  int mark_started;
  int mark_shown;

  function automatic void mark_frame(input int channel);
    mark_started = lane[channel].frames_started;
    mark_shown = lane[channel].frames_shown;
  endfunction

  task automatic wait_next_frame(input int channel, output bit shown);
    while (lane[channel].frames_started == mark_started && scmp_tb.within_watchdog()) begin
      @(posedge scmp_tb.core_clk);
    end
    shown = lane[channel].frames_shown != mark_shown;
    mark_frame(channel);
  endtask

  task automatic late_read();
    bit          shown;
    int          shown_frames;
    int          late_before;
    logic [39:0] buffer;
    scmp_tb.watchdog_ns = 800000;
    scmp_tb.u_tasks.set_format(LATE, 2, 64, 4, 3, 5, 2, 2, 3);
    scmp_tb.u_tasks.program_channel(LATE);
    scmp_tb.u_ring.flush();
    scmp_tb.u_noc.read_latency = 15;
    scmp_tb.u_driver.rate = 460;
    lane[LATE].judge_reads = 1;
    scmp_tb.u_tasks.set_enables(4'b0001);
    scmp_tb.u_tasks.feed[LATE] = 1;
    lane[LATE].every_frame = 1;
    scmp_tb.u_tasks.wait_shown(LATE, 2, 200);

    // Case A: reads held for 17,000 core cycles from line 10 of a shown frame in buffer 1. The frame
    // underflows, and the next one must be shown, because its first word arrives microseconds
    // before its first active cycle and the rest of the frame before it is discarded by then.
    do begin
      scmp_tb.u_tasks.wait_line(LATE, 10, 100);
      buffer = scmp_tb.u_noc.frame_buffer_of(LATE, frame_seed(LATE, lane[LATE].last_sequence));
      if (!(scmp_tb.lane0_de && buffer == channel_config[LATE].base[1])) begin
        scmp_tb.u_tasks.core_cycles(1000);
      end
    end while (!(scmp_tb.lane0_de && buffer == channel_config[LATE].base[1]) && scmp_tb.within_watchdog());
    $display("NOTE %0t late_read: reads held from line 10 of frame %0d in buffer 1", $realtime, lane[LATE].last_sequence);
    lane[LATE].underflow_allowed = 1;
    lane[LATE].every_frame = 0;
    scmp_tb.u_faults.allowed[UNDERFLOW][LATE] = 1;
    mark_frame(LATE);
    scmp_tb.u_noc.read_data_hold = 1;
    scmp_tb.u_tasks.core_cycles(17000);
    scmp_tb.u_noc.read_data_hold = 0;
    scmp_tb.u_tasks.expect_true(lane[LATE].underflow_blanks == 1 && scmp_tb.u_faults.seen[UNDERFLOW][LATE],
                                $sformatf("the frame underflows while reads are held (%0d underflow blanks)",
                                          lane[LATE].underflow_blanks));
    wait_next_frame(LATE, shown);
    lane[LATE].underflow_allowed = 0;
    scmp_tb.u_tasks.expect_true(shown, "the frame after the underflow is shown");
    lane[LATE].every_frame = 1;
    scmp_tb.u_tasks.wait_shown(LATE, 3, 150);
    scmp_tb.u_tasks.expect_true(lane[LATE].error_count == 0, "the frames after the underflow are each read after their own take");

    // Case B: reads held for 6,000 core cycles from the last active line of a shown frame. The next
    // frame's first word comes after its first active cycle, so it is not shown, and the frame after
    // it shows the data read for that frame.
    do begin
      scmp_tb.u_tasks.wait_line(LATE, 63, 100);
      if (!scmp_tb.lane0_de) begin
        scmp_tb.u_tasks.core_cycles(1000);
      end
    end while (!scmp_tb.lane0_de && scmp_tb.within_watchdog());
    lane[LATE].every_frame = 0;
    mark_frame(LATE);
    scmp_tb.u_noc.read_data_hold = 1;
    scmp_tb.u_tasks.core_cycles(6000);
    scmp_tb.u_noc.read_data_hold = 0;
    wait_next_frame(LATE, shown);
    scmp_tb.u_tasks.expect_true(!shown, "the frame whose first word came after its first active cycle is not shown");
    wait_next_frame(LATE, shown);
    scmp_tb.u_tasks.expect_true(shown, "the frame after it is shown");
    lane[LATE].every_frame = 1;
    scmp_tb.u_tasks.wait_shown(LATE, 2, 150);
    scmp_tb.u_tasks.expect_true(lane[LATE].error_count == 0, "the frames after the late one are each read after their own take");

    // Case C: 64 x 64 with one cycle or line of each porch (677 ns from the start of blanking to the
    // first active cycle) and every read answered after 740 to 900 core cycles, so no frame's first
    // word can reach the lane in time and none may be shown.
    scmp_tb.u_tasks.feed[LATE] = 0;
    scmp_tb.u_driver.hold[LATE] = 1;
    scmp_tb.u_driver.invalidate(LATE);
    scmp_tb.u_tasks.set_enables(4'b0000);
    scmp_tb.u_tasks.wait_stopped(4'b0001);
    while (scmp_tb.u_driver.active[LATE]) begin
      scmp_tb.u_tasks.core_cycles(64);
    end
    scmp_tb.u_driver.drop_pending(LATE);
    scmp_tb.u_driver.hold[LATE] = 0;
    scmp_tb.u_tasks.set_format(LATE, 1, 64, 1, 1, 1, 1, 1, 1);
    scmp_tb.u_tasks.program_channel(LATE);
    scmp_tb.u_noc.read_latency = 740;
    scmp_tb.u_noc.read_latency_max = 900;
    scmp_tb.u_driver.rate = 520;
    lane[LATE].every_frame = 0;
    shown_frames = lane[LATE].frames_shown;
    late_before = lane[LATE].late_frames;
    scmp_tb.u_tasks.set_enables(4'b0001);
    scmp_tb.u_tasks.feed[LATE] = 1;
    scmp_tb.u_tasks.wait_restart_blanking(LATE, 50);
    begin
      int vblanks;
      vblanks = lane[LATE].vblanks;
      while (lane[LATE].vblanks < vblanks + 6 && scmp_tb.within_watchdog()) begin
        scmp_tb.u_tasks.core_cycles(64);
      end
    end
    scmp_tb.u_tasks.expect_true(lane[LATE].frames_shown == shown_frames && lane[LATE].late_frames >= late_before + 5,
                                $sformatf("no frame is shown with reads 740 to 900 core cycles late (%0d shown, %0d frames without a read in time)",
                                          lane[LATE].frames_shown - shown_frames, lane[LATE].late_frames - late_before));
    $display("NOTE late_read: %0d shown frames judged against their reads", lane[LATE].reads_judged);
  endtask

  // ECC_COUNT and BUFFERS of a running channel read over and over while both change. One word of
  // every line beat is corrected, and frames come back to back so that most are dropped. A read must
  // give a value that the register can have held between the read's request and its answer: each
  // buffer state defined and the pair possible, the counts never falling, and no count above what
  // the bench has sent or below what it had sent a microsecond before the request.
  localparam int COUNTED = 0;
  localparam real COUNT_MARGIN_NS = 1000.0;

  task automatic counters();
    realtime     snapshot_time [$];
    longint      snapshot_words [$];
    int          snapshot_starts [$];
    logic [15:0] ecc_before;
    logic [7:0]  dropped_before;
    int          reads;
    int          wrong;
    int          starts_base;
    int          writes_base;
    int          buffers_low_starts;
    logic [31:0] data;
    scmp_tb.watchdog_ns = 250000;
    scmp_tb.u_tasks.set_format(COUNTED, 1, 8, 3, 3, 2, 1, 1, 1);
    scmp_tb.u_tasks.program_channel(COUNTED);
    scmp_tb.u_ring.flush();
    scmp_tb.u_driver.rate = 0;
    scmp_tb.u_tasks.set_enables(4'b0001);
    scmp_tb.u_tasks.wait_restart_blanking(COUNTED, 50);
    scmp_tb.u_tasks.core_cycles(200);
    starts_base = scmp_tb.u_driver.frames_started[COUNTED];
    writes_base = scmp_tb.u_noc.frame_writes[COUNTED];
    scmp_tb.u_tasks.feed[COUNTED] = 1;
    lane[COUNTED].every_frame = 1;
    scmp_tb.u_tasks.wait_shown(COUNTED, 2, 50);
    scmp_tb.u_noc.flip_words = 1;
    scmp_tb.u_noc.words_flipped = 0;
    scmp_tb.u_noc.flip_every_word_channel = COUNTED;
    snapshot_time.push_back($realtime);
    snapshot_words.push_back(0);
    snapshot_starts.push_back(scmp_tb.u_driver.frames_started[COUNTED] - starts_base);
    scmp_tb.u_tasks.read_register(0, 8'h15 + 8 * COUNTED, data);
    ecc_before = data[15:0];
    buffers_low_starts = scmp_tb.u_driver.frames_started[COUNTED] - starts_base;
    scmp_tb.u_tasks.read_register(0, 8'h16 + 8 * COUNTED, data);
    dropped_before = data[15:8];
    reads = 0;
    wrong = 0;
    while ((scmp_tb.u_noc.words_flipped < 2100
            || (scmp_tb.u_driver.frames_started[COUNTED] - starts_base) - (scmp_tb.u_noc.frame_writes[COUNTED] - writes_base) < 140)
           && scmp_tb.within_watchdog() - 30000) begin
      for (int address = 8'h15; address <= 8'h16; address++) begin
        realtime start_time;
        longint  start_words;
        int      start_starts;
        longint  end_words;
        int      end_starts;
        longint  low_words;
        int      low_starts;
        start_time = $realtime;
        start_words = scmp_tb.u_noc.words_flipped;
        start_starts = scmp_tb.u_driver.frames_started[COUNTED] - starts_base;
        snapshot_time.push_back(start_time);
        snapshot_words.push_back(start_words);
        snapshot_starts.push_back(start_starts);
        while (snapshot_time.size() > 2 && snapshot_time[1] <= start_time - COUNT_MARGIN_NS) begin
          void'(snapshot_time.pop_front());
          void'(snapshot_words.pop_front());
          void'(snapshot_starts.pop_front());
        end
        low_words = snapshot_words[0];
        low_starts = snapshot_starts[0];
        scmp_tb.u_tasks.read_register(0, address + 8 * COUNTED, data);
        end_words = scmp_tb.u_noc.words_flipped;
        end_starts = scmp_tb.u_driver.frames_started[COUNTED] - starts_base;
        reads++;
        if (address == 8'h15) begin
          if (data[15:0] < ecc_before || longint'(data[15:0]) > end_words
              || longint'(data[15:0]) < low_words - 4) begin
            wrong++;
            scmp_tb.u_tasks.fail($sformatf("ECC_COUNT reads %h after %h, with %0d to %0d words corrected around the read",
                                           data, ecc_before, low_words - 4, end_words));
          end
          ecc_before = data[15:0];
        end else begin
          logic [2:0] state0;
          logic [2:0] state1;
          int         step;
          state0 = data[2:0];
          state1 = data[6:4];
          step = int'(8'(data[15:8] - dropped_before));
          if (state0 > 3'd4 || state1 > 3'd4 || (state0 == 3'd4 && state1 == 3'd4)
              || (state0 inside {[3'd1:3'd3]} && state1 inside {[3'd1:3'd3]}) || step > end_starts - buffers_low_starts) begin
            wrong++;
            scmp_tb.u_tasks.fail($sformatf("BUFFERS reads %h after %0d frames dropped, with %0d frame starts since the last read",
                                           data, dropped_before, end_starts - buffers_low_starts));
          end
          dropped_before = data[15:8];
          buffers_low_starts = low_starts;
        end
      end
    end
    scmp_tb.u_noc.flip_every_word_channel = -1;
    scmp_tb.u_tasks.expect_true(wrong == 0 && reads >= 200,
                                $sformatf("%0d reads of ECC_COUNT and BUFFERS while the channel runs, %0d wrong", reads, wrong));
    scmp_tb.u_tasks.expect_true(ecc_before >= 16'h0800,
                                $sformatf("ECC_COUNT counted past 0x800 while read (%h, %0d words corrected)", ecc_before,
                                          scmp_tb.u_noc.words_flipped));

    // with the stream quiet, the counts are exact
    scmp_tb.u_tasks.feed[COUNTED] = 0;
    scmp_tb.u_runs_check.wait_stream_idle(4'b0001);
    scmp_tb.u_tasks.wait_shown(COUNTED, 2, 50);
    scmp_tb.u_tasks.expect_register(0, 8'h15 + 8 * COUNTED, 32'hFFFFFFFF, 32'(scmp_tb.u_noc.words_flipped),
                                    "ECC_COUNT equals the words corrected");
    scmp_tb.u_tasks.read_register(0, 8'h16 + 8 * COUNTED, data);
    scmp_tb.u_tasks.expect_true(data[15:8] == 8'(scmp_tb.u_driver.frames_started[COUNTED] - starts_base
                                                  - (scmp_tb.u_noc.frame_writes[COUNTED] - writes_base)),
                                $sformatf("BUFFERS counts %0d dropped frames of %0d started and %0d written", data[15:8],
                                          scmp_tb.u_driver.frames_started[COUNTED] - starts_base,
                                          scmp_tb.u_noc.frame_writes[COUNTED] - writes_base));
    scmp_tb.u_tasks.expect_true(data[15:8] >= 8'h80, $sformatf("the dropped count passed 0x80 while read (%0d)", data[15:8]));
  endtask

  function automatic void power_on();
    enable_reset_done = 0;
    enable_pin_fell = 0;
    enable_fall_cycle = -1;
    mark_started = 0;
    mark_shown = 0;
  endfunction

endmodule
