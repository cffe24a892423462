// Display lane checker: DE, HS and VS timing and every shown frame's pixels
module scmp_display_checker #(
  parameter int CHANNEL = 0
) (
  input logic        fwd_clk,
  input logic        pix_clk,
  input logic        pix_rst_n,
  input logic [59:0] pixel,
  input logic        de,
  input logic        hs,
  input logic        vs
);
  import scmp_tb_pkg::*;

  int          h_total = 1;
  int          v_total = 1;
  bit          h_locked = 0;
  bit          frame_shown = 0;
  bit          frame_blanked = 0;
  bit          matched = 0;
  logic [31:0] shown_seed = 0;
  bit          hs_previous = 0;
  bit          vs_previous = 0;
  int          reset_edges = 0;
  bit          in_reset = 1;  // from power-on until the first edge out of reset
  int          frame_mismatches = 0;
  bit          stop_blanked = 0;
  int          restarts_seen = 0;
  int          stops_seen = 0;
  int          shown_since_start = 0;
  longint      frame_blank_ps = -1;

  function automatic void report(input string message);
    lane[CHANNEL].error_count++;
    record_error($sformatf("lane %0d", CHANNEL), message);
    if (lane[CHANNEL].error_count <= 20) begin
      $display("ERROR %0t lane %0d: %s", $realtime, CHANNEL, message);
    end
  endfunction

  // pick the completed frame whose first two pixels are on the lane
  function automatic void identify();
    int number;
    longint completed_sof_ps;
    matched = 0;
    for (int index = completed[CHANNEL].size() - 1; index >= 0 && !matched; index--) begin
      logic [31:0] seed;
      seed = completed[CHANNEL][index].seed;
      if ({expected_pixel(CHANNEL, seed, 1, 0), expected_pixel(CHANNEL, seed, 0, 0)} == pixel) begin
        matched = 1;
        shown_seed = seed;
        number = completed[CHANNEL][index].number;
        completed_sof_ps = completed[CHANNEL][index].sof_ps;
      end
    end
    if (!matched) begin
      report($sformatf("shown frame matches no completed frame, first pixels %h", pixel));
      return;
    end
    if (restart[CHANNEL].blanking_ps >= 0 && completed_sof_ps < restart[CHANNEL].blanking_ps
                                                  - longint'(real'(BLANKING_LEAD) * scmp_tb.pixel_period[CHANNEL] * 1000.0)) begin
      report($sformatf("frame %0d is shown, but its first beat came before the blanking that followed the restart", number));
    end
    if (number < lane[CHANNEL].last_sequence) begin
      report($sformatf("frame %0d shown after frame %0d", number, lane[CHANNEL].last_sequence));
    end
    if (number != lane[CHANNEL].last_sequence) begin
      lane[CHANNEL].distinct_frames++;
      if (lane[CHANNEL].last_sequence >= 0 && number - lane[CHANNEL].last_sequence > lane[CHANNEL].largest_step) begin
        lane[CHANNEL].largest_step = number - lane[CHANNEL].last_sequence;
      end
    end
    lane[CHANNEL].last_sequence = number;
  endfunction

  // A shown frame's first word must come from a read of line 0 that was issued after the take at
  // the frame's own start of blanking, and that delivered its data before the frame's first active
  // cycle. The take may come up to BLANKING_LEAD pixel cycles before the blanking seen at the pins.
  function automatic void judge_first_word(input bit shown);
    longint lead_ps;
    longint now_ps;
    bit     fresh;
    int     latest;
    lead_ps = longint'(real'(BLANKING_LEAD) * scmp_tb.pixel_period[CHANNEL] * 1000.0);
    now_ps = longint'($realtime * 1000.0);
    fresh = 0;
    latest = -1;
    foreach (first_line_reads[CHANNEL][index]) begin
      line_read_t record;
      record = first_line_reads[CHANNEL][index];
      if (record.data_ps >= 0 && record.data_ps <= now_ps && record.request_ps >= frame_blank_ps - lead_ps) begin
        fresh = 1;
      end
      if (shown && matched && record.data_ps >= 0 && record.data_ps <= now_ps && record.data == first_beat(shown_seed)) begin
        latest = index;
      end
    end
    if (!fresh) begin
      lane[CHANNEL].late_frames++;
    end
    if (!shown || !matched) begin
      return;
    end
    lane[CHANNEL].reads_judged++;
    if (!fresh) begin
      report($sformatf("frame %0d is shown, but no read of line 0 issued after the blanking at %0t delivered data before its first active cycle",
                       lane[CHANNEL].last_sequence, real'(frame_blank_ps) / 1000.0));
    end else if (latest < 0) begin
      report($sformatf("frame %0d is shown, but no read of line 0 delivered its first word", lane[CHANNEL].last_sequence));
    end else if (first_line_reads[CHANNEL][latest].request_ps < frame_blank_ps - lead_ps) begin
      report($sformatf("frame %0d is shown from a read of line 0 issued at %0t, before the take at the blanking at %0t",
                       lane[CHANNEL].last_sequence, real'(first_line_reads[CHANNEL][latest].request_ps) / 1000.0,
                       real'(frame_blank_ps) / 1000.0));
    end
  endfunction

  // first two starts of vertical blanking after a restart, the first found back from VS
  function automatic void note_blanking(input longint when_ps);
    frame_blank_ps = when_ps;
    if (when_ps < restart[CHANNEL].restart_ps) begin
      return;
    end
    if (restart[CHANNEL].blanking_ps < 0) begin
      restart[CHANNEL].blanking_ps = when_ps;
      $display("NOTE %0t lane %0d: first start of vertical blanking after the restart at %0t", $realtime, CHANNEL,
               real'(when_ps) / 1000.0);
    end else if (restart[CHANNEL].next_blanking_ps < 0 && when_ps > restart[CHANNEL].blanking_ps + 1000) begin
      restart[CHANNEL].next_blanking_ps = when_ps;
    end
  endfunction

  function automatic void compare(input int x, input int y);
    logic [59:0] expected;
    if (x == lane[CHANNEL].watch_x - lane[CHANNEL].watch_x % 2 && y == lane[CHANNEL].watch_y) begin
      lane[CHANNEL].watch_ps = longint'($realtime * 1000.0);
    end
    if (!matched || y == dont_care_line[CHANNEL]) begin
      return;
    end
    expected = {expected_pixel(CHANNEL, shown_seed, x + 1, y), expected_pixel(CHANNEL, shown_seed, x, y)};
    if (pixel != expected) begin
      frame_mismatches++;
      if (frame_mismatches <= 4) begin
        report($sformatf("pixels (%0d..%0d, %0d) of frame %h are %h, expected %h", x, x + 1, y, shown_seed,
                         pixel, expected));
      end
    end
  endfunction

  function automatic void check_blank(input string where);
    if (de || pixel != '0) begin
      report($sformatf("DE %0d pixels %h %s at line %0d cycle %0d", de, pixel, where, lane[CHANNEL].v,
                       lane[CHANNEL].h));
    end
  endfunction

  // lane and forwarded clock low while the pixel reset is asserted
  always @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      reset_edges++;
      in_reset = 1;
      #0.5;
      if (reset_edges >= 3 && (fwd_clk || de || hs || vs || pixel != '0)) begin
        report($sformatf("lane not low in pixel reset: fwd_clk %0d DE %0d HS %0d VS %0d", fwd_clk, de, hs, vs));
      end
    end else begin
      reset_edges = 0;
      if (in_reset) begin
        in_reset = 0;
        if (lane[CHANNEL].enabled) begin
          lane_start(CHANNEL);
        end
      end
    end
  end

  always @(negedge fwd_clk) begin
    if (pix_rst_n && !in_reset) begin
      bit locked_now;
      int h;
      int v;
      int mode;
      locked_now = 0;
      h = lane[CHANNEL].h;
      v = lane[CHANNEL].v;
      if (lane[CHANNEL].restarts != restarts_seen) begin
        restarts_seen = lane[CHANNEL].restarts;
        h_locked = 0;
        frame_shown = 0;
        shown_since_start = 0;
      end
      if (lane[CHANNEL].stops != stops_seen) begin
        stops_seen = lane[CHANNEL].stops;
        stop_blanked = 0;
      end
      mode = lane[CHANNEL].mode;

      if (mode == LANE_OFF) begin
        check_blank("while the channel is stopped");
      end else begin

        // position in the frame
        if (h_locked) begin
          h++;
          if (h == h_total) begin
            h = 0;
            v++;
            if (v == v_total) begin
              v = 0;
            end
          end
        end
        if (mode == LANE_STARTING) begin
          if (hs && !hs_previous) begin
            h_total = channel_config[CHANNEL].h_active + channel_config[CHANNEL].h_front
                      + channel_config[CHANNEL].h_sync + channel_config[CHANNEL].h_back;
            v_total = channel_config[CHANNEL].v_active + channel_config[CHANNEL].v_front
                      + channel_config[CHANNEL].v_sync + channel_config[CHANNEL].v_back;
            h = channel_config[CHANNEL].h_active + channel_config[CHANNEL].h_front;
            h_locked = 1;
          end
          if (vs && !vs_previous && h_locked) begin
            if (h != 0) begin
              report($sformatf("VS rises at cycle %0d of a line", h));
            end
            v = channel_config[CHANNEL].v_active + channel_config[CHANNEL].v_front;
            h = 0;
            mode = LANE_RUNNING;
            locked_now = 1;
            note_blanking(longint'($realtime * 1000.0)
                          - longint'(real'(channel_config[CHANNEL].v_front * h_total) * scmp_tb.pixel_period[CHANNEL] * 1000.0));
          end
          check_blank("before the first shown frame");
        end

        // sync timing against the programmed registers
        if (mode == LANE_RUNNING && !locked_now) begin
          bit hs_expected;
          bit vs_expected;
          hs_expected = h >= channel_config[CHANNEL].h_active + channel_config[CHANNEL].h_front
                        && h < h_total - channel_config[CHANNEL].h_back;
          vs_expected = v >= channel_config[CHANNEL].v_active + channel_config[CHANNEL].v_front
                        && v < v_total - channel_config[CHANNEL].v_back;
          if (hs != hs_expected || vs != vs_expected) begin
            report($sformatf("HS %0d VS %0d at line %0d cycle %0d, expected %0d %0d", hs, vs, v, h,
                             hs_expected, vs_expected));
            mode = LANE_STARTING;
            h_locked = 0;
          end
        end

        // data enable and pixels
        if (mode == LANE_RUNNING || mode == LANE_STOPPING) begin
          if (h == 0 && v == channel_config[CHANNEL].v_active) begin
            lane[CHANNEL].vblanks++;
            lane[CHANNEL].vblank_ps = longint'($realtime * 1000.0);
            note_blanking(lane[CHANNEL].vblank_ps);
          end
          lane[CHANNEL].h = h;
          lane[CHANNEL].v = v;
          if (h >= channel_config[CHANNEL].h_active || v >= channel_config[CHANNEL].v_active) begin
            check_blank("in blanking");
          end else begin
            if (h == 0 && v == 0) begin
              frame_blanked = 0;
              frame_mismatches = 0;
              frame_shown = de;
              lane[CHANNEL].frames_started++;
              if (de && mode == LANE_STOPPING && stop_blanked) begin
                report("a frame is shown after the lane was blanked for a stop");
              end
              if (de) begin
                lane[CHANNEL].frames_shown++;
                shown_since_start++;
                identify();
              end
              if (lane[CHANNEL].judge_reads) begin
                judge_first_word(de);
              end
              if (!de) begin
                lane[CHANNEL].frames_blank++;
                if (mode == LANE_STOPPING) begin
                  stop_blanked = 1;
                end
                if (lane[CHANNEL].every_frame && mode == LANE_RUNNING && shown_since_start > 0) begin
                  report("a frame is not shown");
                end
              end
            end
            if (frame_shown && !frame_blanked) begin
              if (de) begin
                compare(2 * h, v);
              end else begin
                frame_blanked = 1;
                if (mode == LANE_STOPPING) begin
                  lane[CHANNEL].stop_blanks++;
                  stop_blanked = 1;
                end else if (lane[CHANNEL].underflow_allowed) begin
                  lane[CHANNEL].underflow_blanks++;
                  $display("NOTE %0t lane %0d: frame blanked from line %0d cycle %0d", $realtime, CHANNEL, v, h);
                end else begin
                  report($sformatf("DE falls at line %0d cycle %0d of a shown frame", v, h));
                end
                check_blank("after the frame was blanked");
              end
            end else begin
              check_blank("in a frame that is not shown");
            end
          end
        end
      end

      // a mismatch or a lock is written back for the next sample
      if (mode != lane[CHANNEL].mode && lane[CHANNEL].mode != LANE_OFF && lane[CHANNEL].mode != LANE_STOPPING) begin
        lane[CHANNEL].mode = mode;
      end
      lane[CHANNEL].h = h;
      lane[CHANNEL].v = v;
      hs_previous = hs;
      vs_previous = vs;
    end
  end

  // power-on state before a further test of the run; the lane's error count is kept by the bench
  function automatic void power_on();
    h_total = 1;
    v_total = 1;
    h_locked = 0;
    frame_shown = 0;
    frame_blanked = 0;
    matched = 0;
    shown_seed = 0;
    hs_previous = 0;
    vs_previous = 0;
    reset_edges = 0;
    in_reset = 1;
    frame_mismatches = 0;
    stop_blanked = 0;
    restarts_seen = 0;
    stops_seen = 0;
    shown_since_start = 0;
    frame_blank_ps = -1;
  endfunction

endmodule
