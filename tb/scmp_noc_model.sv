// AXI4 memory NoC model: sparse memory, latency, ready patterns and error injection
module scmp_noc_model (
  input  logic         clock,
  input  logic         reset_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);
  import scmp_tb_pkg::*;

  // settings written by the bench
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int ar_ready_percent = 100;
  int r_valid_percent = 100;
  int read_latency = 20;
  int read_latency_max = 0;
  int write_latency = 10;
  bit read_stall = 0;
  bit read_data_hold = 0;
  bit write_response_hold = 0;
  int write_hold_after_beats = -1;

  // responses offered while the core is in reset, which the design must not take
  bit offer_in_reset = 0;
  bit reset_offered = 0;
  int reset_offer_edges = 0;

  // responses still offered on the first edges after the reset's release, before the
  // first edge on which the interface lets the port take a transfer
  int offer_after_release = 0;
  int release_edges = 0;
  bit release_offered = 0;
  int release_offer_edges = 0;

  // frame buffers of the bench, region 2c+b is channel c buffer b
  bit          region_valid [8];
  logic [39:0] region_base [8];
  int          region_tiles [8];

  // error injection, each used a given number of times
  logic [39:0] write_error_low = 0;
  logic [39:0] write_error_high = 0;
  int          write_error_count = 0;
  logic [39:0] read_error_low = 0;
  logic [39:0] read_error_high = 0;
  int          read_error_count = 0;
  logic [255:0] flip_mask [logic [34:0]];
  int          flip_every_word_channel = -1;
  int          flip_words = 4;

  // observations for the bench
  longint      cycle = 0;
  int          error_count = 0;
  int          reads_outstanding = 0;
  int          write_beats_in_burst = 0;
  longint      write_bursts_done [4];
  int          frame_writes [4];
  logic [39:0] frame_write_address [4][$];
  logic [255:0] frame_write_data [4][$];
  longint      read_bursts_done [4];
  longint      read_beats_done = 0;
  longint      write_beats_done = 0;
  int          region_writes_open [8];
  int          last_read_region [4];
  int          flips_delivered = 0;
  longint      words_flipped = 0;
  int          write_errors_delivered = 0;
  int          read_errors_delivered = 0;
  logic [34:0] watch_beat [4] = '{default: '1};
  realtime     watch_time [4] = '{default: 0};
  logic [63:0] tile_lines_written [logic [31:0]];
  int          open_burst_channel = -1;

  logic [255:0] memory [logic [34:0]];

  // accepted requests
  logic [39:0] aw_addr_q [$];
  logic [7:0]  aw_len_q [$];
  int          aw_region_q [$];
  longint      aw_ps_q [$];
  logic [255:0] w_data_q [$];
  longint      w_ps_q [$];
  int          w_beat_index = 0;
  longint      b_time_q [$];
  logic [1:0]  b_resp_q [$];
  int          b_region_q [$];
  logic [39:0] ar_addr_q [$];
  logic [7:0]  ar_len_q [$];
  longint      ar_time_q [$];
  logic [1:0]  ar_resp_q [$];
  int          ar_region_q [$];
  int          r_beat_index = 0;
  bit          b_offered = 0;
  bit          r_offered = 0;

  initial begin
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    rvalid = 0;
    rid = 0;
    rdata = '0;
    rresp = 0;
    rlast = 0;
    for (int index = 0; index < 8; index++) begin
      region_valid[index] = 0;
      region_base[index] = '0;
      region_tiles[index] = 0;
      region_writes_open[index] = 0;
    end
    for (int index = 0; index < 4; index++) begin
      write_bursts_done[index] = 0;
      frame_writes[index] = 0;
      read_bursts_done[index] = 0;
      last_read_region[index] = -1;
    end
  end

  function automatic void report(input string message);
    error_count++;
    scmp_tb_pkg::record_error("NoC", message);
    if (error_count <= 20) begin
      $display("ERROR %0t NoC: %s", $realtime, message);
    end
  endfunction

  function automatic bit chance(input int percent);
    if (percent >= 100) begin
      return 1;
    end
    return ($urandom % 100) < percent;
  endfunction

  function automatic void set_region(input int index, input logic [39:0] base, input int tiles);
    region_valid[index] = 1;
    region_base[index] = base;
    region_tiles[index] = tiles;
  endfunction

  function automatic int find_region(input logic [39:0] address);
    for (int index = 0; index < 8; index++) begin
      if (region_valid[index] && address >= region_base[index]
          && address < region_base[index] + 40'(region_tiles[index]) * TILE_BYTES) begin
        return index;
      end
    end
    return -1;
  endfunction

  // burst placement inside_tile the tile layout
  function automatic int check_layout(input string kind, input logic [39:0] address, input logic [7:0] length);
    int region;
    longint offset;
    region = find_region(address);
    if (region < 0) begin
      report($sformatf("%s address %h is outside every programmed frame buffer", kind, address));
      return -1;
    end
    offset = longint'(address - region_base[region]) % TILE_BYTES;
    if (length == 8'd15 && (offset >= CHECK_OFFSET || offset % 512 != 0)) begin
      report($sformatf("%s line burst at %h is not at a tile line", kind, address));
    end
    if (length == 8'd1 && (offset < CHECK_OFFSET || (offset - CHECK_OFFSET) % 64 != 0)) begin
      report($sformatf("%s check burst at %h is not at a line's check bytes", kind, address));
    end
    return region;
  endfunction

  function automatic logic [255:0] read_memory(input logic [34:0] beat);
    if (!memory.exists(beat)) begin
      report($sformatf("read of never written memory at %h", {beat, 5'd0}));
      return {8{32'hDEADBEEF}};
    end
    return memory[beat];
  endfunction

  // byte address of the check byte that protects a data word
  function automatic logic [39:0] check_address(input logic [39:0] word_address);
    int region;
    longint offset;
    longint tile;
    longint inside_tile;
    region = find_region(word_address);
    offset = longint'(word_address - region_base[region]);
    tile = offset / TILE_BYTES;
    inside_tile = offset % TILE_BYTES;
    return region_base[region] + 40'(tile * TILE_BYTES + CHECK_OFFSET + (inside_tile / 512) * 64 + (inside_tile % 512) / 8);
  endfunction

  // check bytes against the line already in memory
  function automatic void check_check_bytes(input logic [39:0] address, input int beat, input logic [255:0] data);
    logic [39:0] line_address;
    longint offset;
    int region;
    region = find_region(address);
    if (region < 0) begin
      return;
    end
    offset = longint'(address - region_base[region]) % TILE_BYTES;
    line_address = address - 40'(offset) + 40'((offset - CHECK_OFFSET) / 64 * 512);
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      int word;
      logic [34:0] line_beat;
      logic [63:0] line_word;
      word = beat * 32 + byte_index;
      line_beat = line_address[39:5] + 35'(word / 4);
      if (!memory.exists(line_beat)) begin
        report($sformatf("check bytes at %h written before their line", address));
        return;
      end
      line_word = memory[line_beat][64*(word % 4) +: 64];
      if (data[8*byte_index +: 8] != hsiao_encode(line_word)) begin
        report($sformatf("check byte %0d at %h is %h, the line word %h needs %h", word, address,
                         data[8*byte_index +: 8], line_word, hsiao_encode(line_word)));
        return;
      end
    end
  endfunction

  // change a stored data word and its check byte together, so that ECC passes
  function automatic void corrupt_word(input logic [39:0] word_address, input logic [63:0] value);
    logic [39:0] check_byte;
    logic [255:0] line;
    logic [255:0] checks;
    line = read_memory(word_address[39:5]);
    line[64*word_address[4:3] +: 64] = value;
    memory[word_address[39:5]] = line;
    check_byte = check_address(word_address);
    checks = read_memory(check_byte[39:5]);
    checks[8*check_byte[4:0] +: 8] = hsiao_encode(value);
    memory[check_byte[39:5]] = checks;
  endfunction

  function automatic logic [63:0] memory_word(input logic [39:0] word_address);
    return read_memory(word_address[39:5])[64*word_address[4:3] +: 64];
  endfunction

  // buffer into which a frame was written, found by its first beat; 0 when it was never written
  function automatic logic [39:0] frame_buffer_of(input int channel, input logic [31:0] seed);
    logic [39:0] address;
    address = '0;
    foreach (frame_write_data[channel][index]) begin
      if (frame_write_data[channel][index] == first_beat(seed)) begin
        address = frame_write_address[channel][index];
      end
    end
    return address;
  endfunction

  // the first write burst of a channel since its restart, judged once its blanking is known
  function automatic void note_first_write(input int region, input logic [39:0] address, input longint when_ps,
                                           input logic [255:0] data);
    int channel;
    if (region < 0) begin
      return;
    end
    channel = region / 2;
    if ((lane[channel].mode == LANE_STARTING || lane[channel].mode == LANE_RUNNING) && !restart[channel].write_seen) begin
      restart[channel].write_seen = 1;
      restart[channel].write_ps = when_ps;
      restart[channel].write_address = address;
      restart[channel].write_data = data;
    end
  endfunction

  // lines written of each tile since the write of its line 0, so that a stop can be seen to leave no tile part written
  function automatic void note_tile_line(input int region, input logic [39:0] address, input logic [7:0] length);
    longint offset;
    logic [31:0] key;
    int line;
    offset = longint'(address - region_base[region]);
    if (length != 8'd15 || offset % TILE_BYTES >= CHECK_OFFSET) begin
      return;
    end
    key = {region[7:0], 24'(offset / TILE_BYTES)};
    line = int'((offset % TILE_BYTES) / 512);
    if (line == 0 || !tile_lines_written.exists(key)) begin
      tile_lines_written[key] = '0;
    end
    tile_lines_written[key][line] = 1'b1;
  endfunction

  // tiles of a channel whose writes stopped before their last line
  function automatic int partial_tiles(input int channel);
    int count;
    count = 0;
    foreach (tile_lines_written[key]) begin
      int region;
      int tile;
      int lines;
      region = int'(key[31:24]);
      tile = int'(key[23:0]);
      if (region / 2 == channel) begin
        lines = tile_lines(channel, tile / channel_config[channel].tiles_per_row);
        if (tile_lines_written[key] != (64'(1) << lines) - 64'(1)) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic void clear_state();
    aw_addr_q.delete();
    aw_len_q.delete();
    aw_region_q.delete();
    aw_ps_q.delete();
    w_data_q.delete();
    w_ps_q.delete();
    b_time_q.delete();
    b_resp_q.delete();
    b_region_q.delete();
    ar_addr_q.delete();
    ar_len_q.delete();
    ar_time_q.delete();
    ar_resp_q.delete();
    ar_region_q.delete();
    w_beat_index = 0;
    r_beat_index = 0;
    b_offered = 0;
    r_offered = 0;
    reads_outstanding = 0;
    write_beats_in_burst = 0;
    for (int index = 0; index < 8; index++) begin
      region_writes_open[index] = 0;
    end
    for (int channel = 0; channel < 4; channel++) begin
      foreach (first_line_reads[channel][index]) begin
        if (first_line_reads[channel][index].data_ps == -1) begin
          first_line_reads[channel][index].data_ps = -2;
        end
      end
    end
  endfunction

  // a read of line 0 of tile 0 of a buffer, kept for the lane checker; the last 16 of each channel
  function automatic void note_line_read(input int region, input logic [39:0] address, input logic [7:0] length);
    line_read_t record;
    if (region < 0 || address != region_base[region] || length != 8'd15) begin
      return;
    end
    record.request_ps = longint'($realtime * 1000.0);
    record.data_ps = -1;
    record.region = region;
    record.data = '0;
    first_line_reads[region / 2].push_back(record);
    if (first_line_reads[region / 2].size() > 16) begin
      void'(first_line_reads[region / 2].pop_front());
    end
  endfunction

  function automatic void note_line_data(input int region, input logic [39:0] address, input logic [7:0] length);
    if (region < 0 || address != region_base[region] || length != 8'd15) begin
      return;
    end
    foreach (first_line_reads[region / 2][index]) begin
      if (first_line_reads[region / 2][index].data_ps == -1) begin
        first_line_reads[region / 2][index].data_ps = longint'($realtime * 1000.0);
        first_line_reads[region / 2][index].data = memory.exists(address[39:5]) ? memory[address[39:5]] : '0;
        return;
      end
    end
  endfunction

  // take requests and data at the rising edge
  always @(posedge clock) begin
    if (!reset_n) begin
      clear_state();
      release_edges = 0;
      if (reset_offered) begin
        reset_offer_edges++;
        if (rvalid && rready) begin
          report("an R beat offered in reset was taken");
        end
        if (bvalid && bready) begin
          report("a B response offered in reset was taken");
        end
      end
    end else begin
      release_edges++;
      if (release_offered) begin
        release_offer_edges++;
        if (rvalid && rready) begin
          report($sformatf("an R beat offered on core edge %0d after the reset's release was taken", release_edges));
        end
        if (bvalid && bready) begin
          report($sformatf("a B response offered on core edge %0d after the reset's release was taken", release_edges));
        end
      end
      cycle++;

      if (awvalid && awready) begin
        int region;
        region = check_layout("AW", awaddr, awlen);
        aw_addr_q.push_back(awaddr);
        aw_len_q.push_back(awlen);
        aw_region_q.push_back(region);
        aw_ps_q.push_back(longint'($realtime * 1000.0));
        if (region >= 0) begin
          region_writes_open[region]++;
          note_tile_line(region, awaddr, awlen);
          if (lane[region / 2].mode == LANE_OFF) begin
            report($sformatf("write at %h of channel %0d, which is stopped", awaddr, region / 2));
          end
        end
      end

      if (wvalid && wready) begin
        open_burst_channel = (aw_region_q.size() > 0 && aw_region_q[0] >= 0) ? aw_region_q[0] / 2 : -1;
        w_data_q.push_back(wdata);
        w_ps_q.push_back(longint'($realtime * 1000.0));
        write_beats_done++;
        write_beats_in_burst = wlast ? 0 : write_beats_in_burst + 1;
      end

      if (arvalid && arready) begin
        int region;
        logic [1:0] response;
        region = check_layout("AR", araddr, arlen);
        if (region >= 0 && region_writes_open[region] > 0) begin
          report($sformatf("read at %h of a frame buffer that has writes in flight", araddr));
        end
        if (region >= 0) begin
          last_read_region[region / 2] = region;
          if (lane[region / 2].mode == LANE_OFF) begin
            report($sformatf("read at %h of channel %0d, which is stopped", araddr, region / 2));
          end
        end
        response = 2'd0;
        if (read_error_count > 0 && araddr >= read_error_low && araddr < read_error_high) begin
          response = 2'd2;
          read_error_count--;
        end
        note_line_read(region, araddr, arlen);
        ar_addr_q.push_back(araddr);
        ar_len_q.push_back(arlen);
        if (read_latency_max > read_latency) begin
          ar_time_q.push_back(cycle + longint'(read_latency) + longint'($urandom % (read_latency_max - read_latency + 1)));
        end else begin
          ar_time_q.push_back(cycle + longint'(read_latency));
        end
        ar_resp_q.push_back(response);
        ar_region_q.push_back(region);
        reads_outstanding++;
      end

      if (bvalid && bready) begin
        b_offered = 0;
        if (b_region_q[0] >= 0) begin
          region_writes_open[b_region_q[0]]--;
          write_bursts_done[b_region_q[0] / 2]++;
        end
        void'(b_time_q.pop_front());
        void'(b_resp_q.pop_front());
        void'(b_region_q.pop_front());
      end

      if (rvalid && rready) begin
        r_offered = 0;
        read_beats_done++;
        if (r_beat_index == 0) begin
          note_line_data(ar_region_q[0], ar_addr_q[0], ar_len_q[0]);
        end
        for (int channel = 0; channel < 4; channel++) begin
          if (ar_addr_q[0][39:5] + 35'(r_beat_index) == watch_beat[channel]) begin
            watch_time[channel] = $realtime;
          end
        end
        if (r_beat_index == int'(ar_len_q[0])) begin
          if (ar_region_q[0] >= 0) begin
            read_bursts_done[ar_region_q[0] / 2]++;
          end
          void'(ar_addr_q.pop_front());
          void'(ar_len_q.pop_front());
          void'(ar_time_q.pop_front());
          void'(ar_resp_q.pop_front());
          void'(ar_region_q.pop_front());
          r_beat_index = 0;
          reads_outstanding--;
        end else begin
          r_beat_index++;
        end
      end

      // store write data in address order
      while (aw_addr_q.size() > 0 && w_data_q.size() > 0) begin
        logic [39:0] address;
        logic [255:0] data;
        longint data_ps;
        address = aw_addr_q[0] + 40'(w_beat_index * 32);
        data = w_data_q.pop_front();
        data_ps = w_ps_q.pop_front();
        if (w_beat_index == 0) begin
          note_first_write(aw_region_q[0], aw_addr_q[0], aw_ps_q[0] < data_ps ? aw_ps_q[0] : data_ps, data);

          // every frame that a buffer takes writes line 0 of tile 0 once
          if (aw_region_q[0] >= 0 && aw_addr_q[0] == region_base[aw_region_q[0]]) begin
            frame_writes[aw_region_q[0] / 2]++;
            frame_write_address[aw_region_q[0] / 2].push_back(aw_addr_q[0]);
            frame_write_data[aw_region_q[0] / 2].push_back(data);
          end
        end
        memory[address[39:5]] = data;
        if (aw_len_q[0] == 8'd1) begin
          check_check_bytes(aw_addr_q[0], w_beat_index, data);
        end
        if (w_beat_index >= int'(aw_len_q[0])) begin
          logic [1:0] response;
          response = 2'd0;
          if (write_error_count > 0 && aw_addr_q[0] >= write_error_low && aw_addr_q[0] < write_error_high) begin
            response = 2'd2;
            write_error_count--;
          end
          b_time_q.push_back(cycle + longint'(write_latency));
          b_resp_q.push_back(response);
          b_region_q.push_back(aw_region_q[0]);
          void'(aw_addr_q.pop_front());
          void'(aw_len_q.pop_front());
          void'(aw_region_q.pop_front());
          void'(aw_ps_q.pop_front());
          w_beat_index = 0;
        end else begin
          w_beat_index++;
        end
      end
    end
  end

  // drive at the falling edge
  always @(negedge clock) begin
    if (!reset_n) begin
      reset_offered = offer_in_reset;
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= offer_in_reset;
      bresp <= 0;
      rvalid <= offer_in_reset;
      rlast <= offer_in_reset;
      rresp <= 0;
    end else begin
      reset_offered = 0;
      awready <= chance(aw_ready_percent);
      wready <= chance(w_ready_percent)
                && !(write_hold_after_beats >= 0 && write_beats_in_burst >= write_hold_after_beats);
      arready <= !read_stall && chance(ar_ready_percent);

      // a response stays offered until it is taken
      if (!b_offered) begin
        if (b_time_q.size() > 0 && b_time_q[0] <= cycle && !write_response_hold) begin
          b_offered = 1;
          bvalid <= 1;
          bresp <= b_resp_q[0];
          if (b_resp_q[0] != 0) begin
            write_errors_delivered++;
          end
        end else begin
          bvalid <= 0;
        end
      end
      if (!r_offered) begin
        if (ar_time_q.size() > 0 && ar_time_q[0] <= cycle && !read_stall && !read_data_hold
            && chance(r_valid_percent)) begin
          logic [34:0] beat;
          logic [255:0] data;
          beat = ar_addr_q[0][39:5] + 35'(r_beat_index);
          data = read_memory(beat);
          if (flip_mask.exists(beat)) begin
            data = data ^ flip_mask[beat];
            flip_mask.delete(beat);
            flips_delivered++;
          end

          // one bit of every word of a channel's line bursts, at a place that moves from word to word
          if (flip_every_word_channel >= 0 && ar_region_q[0] >= 0 && ar_region_q[0] / 2 == flip_every_word_channel
              && ar_len_q[0] == 8'd15) begin
            for (int word = 0; word < flip_words; word++) begin
              int position;
              position = 64 * word + ((r_beat_index * 4 + word) * 7) % 64;
              data[position] = ~data[position];
            end
            words_flipped += flip_words;
          end
          r_offered = 1;
          rvalid <= 1;
          rdata <= data;
          rlast <= (r_beat_index == int'(ar_len_q[0]));
          rresp <= ar_resp_q[0];
          if (r_beat_index == 0 && ar_resp_q[0] != 0) begin
            read_errors_delivered++;
          end
        end else begin
          rvalid <= 0;
          rlast <= 0;
        end
      end

      // no request is outstanding this soon after a reset, so the offer drives the ports alone
      release_offered = release_edges < offer_after_release;
      if (release_offered) begin
        bvalid <= 1;
        bresp <= 0;
        rvalid <= 1;
        rlast <= 1;
        rresp <= 0;
      end
    end
  end

  // power-on state before a further test of the run; the error count is kept
  function automatic void power_on();
    aw_ready_percent = 100;
    w_ready_percent = 100;
    ar_ready_percent = 100;
    r_valid_percent = 100;
    read_latency = 20;
    read_latency_max = 0;
    write_latency = 10;
    read_stall = 0;
    read_data_hold = 0;
    write_response_hold = 0;
    write_hold_after_beats = -1;
    offer_in_reset = 0;
    reset_offered = 0;
    reset_offer_edges = 0;
    offer_after_release = 0;
    release_offered = 0;
    release_offer_edges = 0;
    write_error_low = 0;
    write_error_high = 0;
    write_error_count = 0;
    read_error_low = 0;
    read_error_high = 0;
    read_error_count = 0;
    flip_mask.delete();
    flip_every_word_channel = -1;
    flip_words = 4;
    cycle = 0;
    read_beats_done = 0;
    write_beats_done = 0;
    flips_delivered = 0;
    words_flipped = 0;
    write_errors_delivered = 0;
    read_errors_delivered = 0;
    tile_lines_written.delete();
    open_burst_channel = -1;
    memory.delete();
    clear_state();
    for (int index = 0; index < 8; index++) begin
      region_valid[index] = 0;
      region_base[index] = '0;
      region_tiles[index] = 0;
    end
    for (int index = 0; index < 4; index++) begin
      write_bursts_done[index] = 0;
      frame_writes[index] = 0;
      frame_write_address[index].delete();
      frame_write_data[index].delete();
      read_bursts_done[index] = 0;
      last_read_region[index] = -1;
      watch_beat[index] = '1;
      watch_time[index] = 0;
    end
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    rvalid = 0;
    rid = 0;
    rdata = '0;
    rresp = 0;
    rlast = 0;
  endfunction

endmodule
