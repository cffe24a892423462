// Bench tasks shared by the runs: reset, registers, formats, icons, enables and waits
module scmp_tb_tasks;
  import scmp_tb_pkg::*;

  localparam int TOP = 0;
  localparam int ENABLE = 8'h01;
  localparam int STATUS = 8'h02;
  localparam int FAULT = 8'h03;
  localparam int ICON_ADDR = 8'h04;
  localparam int ICON_DATA_LO = 8'h05;
  localparam int ICON_DATA_HI = 8'h06;
  localparam int H_ACTIVE = 8'h20;
  localparam int H_BLANK = 8'h21;
  localparam int V_ACTIVE = 8'h22;
  localparam int V_BLANK = 8'h23;
  localparam int CHANNEL_STATUS = 8'h24;

  int       bench_errors = 0;
  int       checks_passed = 0;
  logic [3:0] enable_mask = 4'd0;
  int       next_sequence [4] = '{1, 1, 1, 1};
  bit       feed [4] = '{0, 0, 0, 0};
  int       feed_depth = 2;

  function automatic void fail(input string message);
    bench_errors++;
    record_error("bench", message);
    if (bench_errors <= 30) begin
      $display("ERROR %0t bench: %s", $realtime, message);
    end
  endfunction

  // a named check of the run, counted in the summary
  function automatic void expect_true(input bit condition, input string message);
    if (condition) begin
      checks_passed++;
      $display("CHECK %0t pass: %s", $realtime, message);
    end else begin
      fail($sformatf("check failed: %s", message));
    end
  endfunction

  function automatic int top_base(input int channel);
    return 8'h10 + 8 * channel;
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge scmp_tb.core_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge scmp_tb.ring_clk);
  endtask

  // every reset together from 0.1 ns for 16 ring cycles, released one domain after another
  task automatic reset_all();
    ring_cycles(16);
    @(negedge scmp_tb.ring_clk);
    scmp_tb.ring_rst_n = 1;
    @(negedge scmp_tb.core_clk);
    scmp_tb.core_rst_n = 1;
    @(negedge scmp_tb.pix_clk0);
    scmp_tb.pix_rst_n0 = 1;
    @(negedge scmp_tb.pix_clk1);
    scmp_tb.pix_rst_n1 = 1;
    @(negedge scmp_tb.pix_clk2);
    scmp_tb.pix_rst_n2 = 1;
    @(negedge scmp_tb.pix_clk3);
    scmp_tb.pix_rst_n3 = 1;
    ring_cycles(6);
    if (!scmp_tb.ring_ready) begin
      fail("ring_ready is low 6 ring cycles after reset");
    end
  endtask

  // register access
  task automatic write_register(input int station, input int address, input logic [31:0] data,
                                input bit refused = 0);
    scmp_tb.u_ring.write(station, address, data, refused ? 8'h03 : 8'h01);
  endtask

  task automatic read_register(input int station, input int address, output logic [31:0] data);
    scmp_tb.u_ring.read(station, address, data);
  endtask

  task automatic expect_register(input int station, input int address, input logic [31:0] mask,
                                 input logic [31:0] value, input string name);
    logic [31:0] data;
    read_register(station, address, data);
    expect_true((data & mask) == value, $sformatf("%s reads %h (mask %h), expected %h", name, data & mask, mask, value));
  endtask

  // A distinct value for a register, legal in every field that has a range. The second pass writes
  // the complement, so every defined bit is seen at 0 and at 1 where its range allows.
  function automatic logic [31:0] readback_value(input int station, input int address, input int pass);
    logic [31:0] value;
    value = 32'h9E3779B9 * 32'(station * 256 + address + 1) ^ 32'h5BD1E995;
    if (pass == 1) begin
      value = ~value;
    end
    if (station == TOP && address >= 8'h10 && address % 8 == 4) begin
      value = {4'd0, 12'(1 + value[27:16] % 2160), 11'd0, 5'(1 + value[4:0] % 30)};
    end
    if (station != TOP && address % 16 == 2 && address < 8'h20) begin
      value = {9'd0, 7'(1 + value[22:16] % 64), 9'd0, 7'(1 + value[6:0] % 64)};
    end
    if (station != TOP && address == H_ACTIVE) begin
      value = 32'(64 * (1 + value[10:6] % 30));
    end
    if (station != TOP && address == V_ACTIVE) begin
      value = 32'(1 + value[11:0] % 2160);
    end
    if (station != TOP && (address == H_BLANK || address == V_BLANK)) begin
      for (int field = 0; field < 3; field++) begin
        if (value[8*field +: 8] == 8'd0) begin
          value[8*field +: 8] = 8'd1;
        end
      end
    end
    return value;
  endfunction

  // defined fields of a configuration register, 0 for a register outside the test
  function automatic logic [31:0] readback_mask(input int station, input int address);
    if (station == TOP) begin
      if (address == ICON_ADDR) begin
        return 32'h000003FF;
      end
      if (address == ICON_DATA_LO) begin
        return 32'hFFFFFFFF;
      end
      if (address >= 8'h10 && address < 8'h30) begin
        case (address % 8)
          0, 2: return 32'hFFFFF000;
          1, 3: return 32'h000000FF;
          4: return 32'h0FFF001F;
          default: return 32'h0;
        endcase
      end
      return 32'h0;
    end
    if (address < 8'h20 && address % 16 <= 10) begin
      case (address % 16)
        0: return 32'h00000003;
        1, 8, 9: return 32'h0FFF0FFF;
        2: return 32'h007F007F;
        3, 4, 5, 6: return 32'h3FFFFFFF;
        default: return 32'hFFFFFFFF;
      endcase
    end
    case (address)
      H_ACTIVE: return 32'h000007FF;
      V_ACTIVE: return 32'h00000FFF;
      H_BLANK, V_BLANK: return 32'h00FFFFFF;
      default: return 32'h0;
    endcase
  endfunction

  // Every configuration register of every station, written with distinct values while all channels
  // are stopped and each read back before the next write. The mirror is written to the registers
  // again afterwards by program_channel.
  task automatic check_register_readback();
    int          tags [$];
    int          stations [$];
    int          addresses [$];
    logic [31:0] expected [$];
    int          mismatches;
    int          count;
    mismatches = 0;
    count = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int station = 0; station < 5; station++) begin
        for (int address = 0; address < 8'h30; address++) begin
          logic [31:0] mask;
          logic [31:0] value;
          mask = readback_mask(station, address);
          if (mask != 32'h0) begin
            value = readback_value(station, address, pass);
            write_register(station, address, value);
            tags.push_back(scmp_tb.u_ring.read_start(station, address));
            stations.push_back(station);
            addresses.push_back(address);
            expected.push_back(value & mask);
          end
        end
        while (tags.size() > 0) begin
          logic [31:0] data;
          logic [31:0] mask;
          mask = readback_mask(stations[0], addresses[0]);
          scmp_tb.u_ring.read_finish(tags.pop_front(), stations[0], addresses[0], data);
          count++;
          if ((data & mask) != expected[0]) begin
            mismatches++;
            fail($sformatf("station %0d register %h reads %h after a write of %h (fields %h)", stations[0],
                           addresses[0], data & mask, expected[0], mask));
          end
          void'(stations.pop_front());
          void'(addresses.pop_front());
          void'(expected.pop_front());
        end
      end
    end
    expect_true(mismatches == 0 && count == 252,
                $sformatf("%0d configuration register writes read back, %0d differ", count, mismatches));
    check_unknown_addresses();
    check_read_only_writes();
  endtask

  // Every station returns status taken and unknown address for a read or a write at an address that
  // its table does not have. The mirror is written to the registers again afterwards.
  localparam int UNKNOWN_TOP [9] = '{8'h07, 8'h08, 8'h0F, 8'h17, 8'h1F, 8'h2F, 8'h30, 8'h80, 8'hFF};
  localparam int UNKNOWN_CHANNEL [7] = '{8'h0C, 8'h0F, 8'h1C, 8'h1F, 8'h25, 8'h30, 8'hFF};

  task automatic check_unknown_addresses();
    int errors_before;
    int packets;
    logic [31:0] data;
    errors_before = scmp_tb.u_ring.error_count;
    packets = 0;
    foreach (UNKNOWN_TOP[index]) begin
      scmp_tb.u_ring.write(TOP, UNKNOWN_TOP[index], 32'hA5A5A5A5, 8'h05);
      scmp_tb.u_ring.read(TOP, UNKNOWN_TOP[index], data, 8'h05);
      packets += 2;
    end
    for (int station = 1; station < 5; station++) begin
      foreach (UNKNOWN_CHANNEL[index]) begin
        scmp_tb.u_ring.write(station, UNKNOWN_CHANNEL[index], 32'h5A5A5A5A, 8'h05);
        scmp_tb.u_ring.read(station, UNKNOWN_CHANNEL[index], data, 8'h05);
        packets += 2;
      end
    end
    scmp_tb.u_ring.flush();
    expect_true(scmp_tb.u_ring.error_count == errors_before,
                $sformatf("%0d packets to unknown addresses return status 05, %0d ring errors", packets,
                          scmp_tb.u_ring.error_count - errors_before));
  endtask

  // A write to a read-only register is taken and changes nothing. Every read-only register of every
  // station is written with all ones right after reset and must still read its reset value.
  localparam int READ_ONLY_TOP [11] = '{8'h00, 8'h02, 8'h03, 8'h15, 8'h16, 8'h1D, 8'h1E, 8'h25, 8'h26, 8'h2D, 8'h2E};
  localparam logic [31:0] READ_ONLY_TOP_VALUE [11] = '{32'h53434D50, 32'h0000000F, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
                                                       32'd0, 32'd0, 32'd0, 32'd0};
  localparam int READ_ONLY_CHANNEL [3] = '{8'h0B, 8'h1B, 8'h24};
  localparam logic [31:0] READ_ONLY_CHANNEL_VALUE [3] = '{32'd0, 32'd0, 32'h00080000};

  task automatic check_read_only_writes();
    int          tags [$];
    logic [31:0] expected [$];
    int          stations [$];
    int          addresses [$];
    int          wrong;
    int          errors_before;
    errors_before = scmp_tb.u_ring.error_count;
    wrong = 0;
    foreach (READ_ONLY_TOP[index]) begin
      write_register(TOP, READ_ONLY_TOP[index], 32'hFFFFFFFF);
      tags.push_back(scmp_tb.u_ring.read_start(TOP, READ_ONLY_TOP[index]));
      expected.push_back(READ_ONLY_TOP_VALUE[index]);
      stations.push_back(TOP);
      addresses.push_back(READ_ONLY_TOP[index]);
    end
    for (int station = 1; station < 5; station++) begin
      foreach (READ_ONLY_CHANNEL[index]) begin
        write_register(station, READ_ONLY_CHANNEL[index], 32'hFFFFFFFF);
        tags.push_back(scmp_tb.u_ring.read_start(station, READ_ONLY_CHANNEL[index]));
        expected.push_back(READ_ONLY_CHANNEL_VALUE[index]);
        stations.push_back(station);
        addresses.push_back(READ_ONLY_CHANNEL[index]);
      end
    end
    while (tags.size() > 0) begin
      logic [31:0] data;
      scmp_tb.u_ring.read_finish(tags.pop_front(), stations[0], addresses[0], data);
      if (data != expected[0]) begin
        wrong++;
        fail($sformatf("read-only register %h of station %0d reads %h after a write of ones, expected %h",
                       addresses[0], stations[0], data, expected[0]));
      end
      void'(stations.pop_front());
      void'(addresses.pop_front());
      void'(expected.pop_front());
    end
    expect_true(wrong == 0 && scmp_tb.u_ring.error_count == errors_before,
                $sformatf("23 writes to read-only registers are taken and change nothing (%0d differ, %0d ring errors)",
                          wrong, scmp_tb.u_ring.error_count - errors_before));
  endtask

  // frame format and timing into the mirror
  function automatic void set_format(input int channel, input int tiles_per_row, input int lines,
                                     input int h_front = 3, input int h_sync = 3, input int h_back = 2,
                                     input int v_front = 1, input int v_sync = 2, input int v_back = 1);
    channel_config[channel].tiles_per_row = tiles_per_row;
    channel_config[channel].lines = lines;
    channel_config[channel].h_active = 64 * tiles_per_row;
    channel_config[channel].h_front = h_front;
    channel_config[channel].h_sync = h_sync;
    channel_config[channel].h_back = h_back;
    channel_config[channel].v_active = lines;
    channel_config[channel].v_front = v_front;
    channel_config[channel].v_sync = v_sync;
    channel_config[channel].v_back = v_back;
    // buffers 8 MiB apart, room for a row of thirty tiles and more
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (channel == 3) begin
        channel_config[channel].base[buffer] = 40'hA5_4300_0000 + 40'(buffer) * 40'h0080_0000;
      end else begin
        channel_config[channel].base[buffer] = 40'h00_4000_0000 + 40'(channel) * 40'h0100_0000
                                               + 40'(buffer) * 40'h0080_0000;
      end
      scmp_tb.u_noc.set_region(2 * channel + buffer, channel_config[channel].base[buffer], tile_count(channel));
    end
  endfunction

  // the standard telltales: layer 0 of 24 x 8 with a transparent entry, layer 1 of 12 x 6 above it
  function automatic void set_layers(input int channel, input int x = 40, input int y = 10);
    layer_config_t settings;
    for (int layer = 0; layer < 2; layer++) begin
      settings = '0;
      settings.enable = 1;
      settings.region_enable = 1;
      settings.x = (layer == 0) ? x : x + 16;
      settings.y = (layer == 0) ? y : y + 4;
      settings.width = (layer == 0) ? 24 : 12;
      settings.height = (layer == 0) ? 8 : 6;
      for (int entry = 0; entry < 4; entry++) begin
        settings.colour[entry] = 30'(32'h2468ACE1 * (channel * 8 + layer * 4 + entry + 1));
      end
      settings.alpha = (layer == 0) ? {8'd255, 8'd128, 8'd255, 8'd0} : {8'd200, 8'd64, 8'd255, 8'd0};
      settings.region_x0 = settings.x;
      settings.region_x1 = settings.x + settings.width - 1;
      settings.region_y0 = settings.y;
      settings.region_y1 = settings.y + settings.height + 1;
      channel_config[channel].layer[layer] = settings;
      for (int row = 0; row < icon_edge; row++) begin
        for (int column = 0; column < icon_edge; column++) begin
          icon[channel][layer][row][column] = 2'((row * 3 + column + ((row * column) >> 2) + layer + channel) % 4);
        end
      end
    end
  endfunction

  task automatic write_layer(input int channel, input int layer, input bit refused = 0);
    layer_config_t settings;
    int base;
    settings = channel_config[channel].layer[layer];
    base = 16 * layer;
    write_register(channel + 1, base + 0, {30'd0, settings.region_enable, settings.enable}, refused);
    write_register(channel + 1, base + 1, {4'd0, 12'(settings.y), 4'd0, 12'(settings.x)}, refused);
    write_register(channel + 1, base + 2, {9'd0, 7'(settings.height), 9'd0, 7'(settings.width)}, refused);
    for (int entry = 0; entry < 4; entry++) begin
      write_register(channel + 1, base + 3 + entry, {2'd0, settings.colour[entry]}, refused);
    end
    write_register(channel + 1, base + 7, settings.alpha, refused);
    write_register(channel + 1, base + 8, {4'd0, 12'(settings.region_x1), 4'd0, 12'(settings.region_x0)}, refused);
    write_register(channel + 1, base + 9, {4'd0, 12'(settings.region_y1), 4'd0, 12'(settings.region_y0)}, refused);
    write_register(channel + 1, base + 10, region_signature(channel, layer), refused);
  endtask

  // every configuration register of a stopped channel from the mirror
  task automatic program_channel_now(input int channel);
    channel_config_t settings;
    settings = channel_config[channel];
    for (int buffer = 0; buffer < 2; buffer++) begin
      write_register(TOP, top_base(channel) + 2 * buffer, {settings.base[buffer][31:12], 12'd0});
      write_register(TOP, top_base(channel) + 2 * buffer + 1, {24'd0, settings.base[buffer][39:32]});
    end
    write_register(TOP, top_base(channel) + 4, {4'd0, 12'(settings.lines), 11'd0, 5'(settings.tiles_per_row)});
    write_register(channel + 1, H_ACTIVE, 32'(settings.h_active));
    write_register(channel + 1, H_BLANK, pack_blank(settings.h_front, settings.h_sync, settings.h_back));
    write_register(channel + 1, V_ACTIVE, 32'(settings.v_active));
    write_register(channel + 1, V_BLANK, pack_blank(settings.v_front, settings.v_sync, settings.v_back));
    write_layer(channel, 0);
    write_layer(channel, 1);
  endtask

  // icon rows of one layer, both halves of each row, loading consecutive words
  task automatic load_icon_rows_now(input int channel, input int layer, input int rows, input bit refused,
                                    input int first_row);
    logic [31:0] status;
    int first_word;
    first_word = 128 * layer + 2 * first_row;
    write_register(TOP, ICON_ADDR, {22'd0, 2'(channel), 8'(first_word)});
    for (int word = first_word; word < first_word + 2 * rows; word++) begin
      logic [63:0] data;
      data = icon_word(channel, word);
      write_register(TOP, ICON_DATA_LO, data[31:0]);
      write_register(TOP, ICON_DATA_HI, data[63:32], refused);
    end
    scmp_tb.u_ring.flush();
    for (int poll = 0; poll < 20; poll++) begin
      read_register(TOP, STATUS, status);
      if (!status[8]) begin
        break;
      end
    end
    if (status[8]) begin
      fail("icon load still pending");
    end
  endtask

  // configuration runs in one process, so that Verilator holds its code once and not at every call
  typedef struct packed {
    int kind;
    int channel;
    int layer;
    int rows;
    bit refused;
    int first_row;
  } command_t;

  command_t commands [$];
  int       commands_issued = 0;
  int       commands_done = 0;

  task automatic run_command(input command_t command);
    int ticket;
    ticket = commands_issued;
    commands_issued++;
    commands.push_back(command);
    while (commands_done <= ticket) begin
      @(posedge scmp_tb.ring_clk);
    end
  endtask

  initial begin
    forever begin
      command_t command;
      while (commands.size() == 0) begin
        @(posedge scmp_tb.ring_clk);
      end
      command = commands.pop_front();
      if (command.kind == 0) begin
        program_channel_now(command.channel);
      end else begin
        load_icon_rows_now(command.channel, command.layer, command.rows, command.refused, command.first_row);
      end
      commands_done++;
    end
  end

  task automatic program_channel(input int channel);
    run_command('{0, channel, 0, 0, 0, 0});
  endtask

  task automatic load_icon_rows(input int channel, input int layer, input int rows, input bit refused = 0,
                                input int first_row = 0);
    run_command('{1, channel, layer, rows, refused, first_row});
  endtask

  task automatic load_icons(input int channel);
    load_icon_rows(channel, 0, channel_config[channel].layer[0].height);
    load_icon_rows(channel, 1, channel_config[channel].layer[1].height);
  endtask

  // enables, which restart a channel and clear its fault pins
  task automatic set_enables(input logic [3:0] mask);
    logic [3:0] previous;
    logic [3:0] rising;
    logic [3:0] faulty;
    previous = enable_mask;
    enable_mask = mask;
    rising = mask & ~previous;
    faulty = 4'd0;
    for (int channel = 0; channel < 4; channel++) begin
      if (rising[channel]) begin
        completed[channel].delete();
        lane_start(channel);
        faulty[channel] = channel_faults(channel) != 5'd0;
      end
      if (!mask[channel] && previous[channel]) begin
        lane_stop(channel);
      end
    end
    scmp_tb.u_faults.clear_allowed = scmp_tb.u_faults.clear_allowed | rising;
    write_register(TOP, ENABLE, {28'd0, mask});
    scmp_tb.u_ring.flush();
    $display("NOTE %0t ENABLE %b written", $realtime, mask);
    if (rising != 4'd0) begin
      core_cycles(64);
      for (int channel = 0; channel < 4; channel++) begin
        if (faulty[channel]) begin
          expect_true(channel_faults(channel) == 5'd0,
                      $sformatf("the enable clears the fault pins of channel %0d (now %b)", channel, channel_faults(channel)));
        end
      end
      scmp_tb.u_faults.clear_allowed = scmp_tb.u_faults.clear_allowed & ~rising;
    end
  endtask

  // crc, region, underflow, memory and stream fault pins of one channel
  function automatic logic [4:0] channel_faults(input int channel);
    return {scmp_tb.fault_crc[channel], scmp_tb.fault_region[channel], scmp_tb.fault_underflow[channel],
            scmp_tb.fault_memory[channel], scmp_tb.fault_stream[channel]};
  endfunction

  // wait until the lane has shown the start of blanking that follows the channel's restart
  task automatic wait_restart_blanking(input int channel, input int timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (restart[channel].blanking_ps < 0 && $realtime < limit) begin
      core_cycles(16);
    end
    if (restart[channel].blanking_ps < 0) begin
      fail($sformatf("lane %0d showed no start of vertical blanking within %0d us of its restart", channel, timeout_us));
    end
  endtask

  // After a restart, the channel's first write must be line 0 of tile 0 in buffer 0, of the first
  // frame whose first beat came after the lane's next start of vertical blanking.
  function automatic string judge_restart(input int channel, input longint blanking_ps);
    longint lead_ps;
    longint lag_ps;
    int written;
    lead_ps = longint'(real'(BLANKING_LEAD) * scmp_tb.pixel_period[channel] * 1000.0);
    lag_ps = longint'(real'(BLANKING_LAG) * scmp_tb.pixel_period[channel] * 1000.0);
    if (restart[channel].write_ps < blanking_ps - lead_ps) begin
      return $sformatf("channel %0d writes at %0t, before the start of vertical blanking at %0t that follows its restart",
                       channel, real'(restart[channel].write_ps) / 1000.0, real'(blanking_ps) / 1000.0);
    end
    if (restart[channel].write_address != channel_config[channel].base[0]) begin
      return $sformatf("the first write of channel %0d after its restart is at %h, expected line 0 of tile 0 in buffer 0 at %h",
                       channel, restart[channel].write_address, channel_config[channel].base[0]);
    end
    written = -1;
    for (int index = 0; index < started[channel].size(); index++) begin
      if (first_beat(started[channel][index].seed) == restart[channel].write_data) begin
        written = index;
      end
    end
    if (written < 0) begin
      return $sformatf("the first write of channel %0d after its restart carries no frame sent since the restart", channel);
    end
    if (started[channel][written].sof_ps < blanking_ps - lead_ps) begin
      return $sformatf("channel %0d writes frame %0d, whose first beat came at %0t, before the blanking at %0t",
                       channel, started[channel][written].number, real'(started[channel][written].sof_ps) / 1000.0,
                       real'(blanking_ps) / 1000.0);
    end
    for (int index = 0; index < written; index++) begin
      if (started[channel][index].sof_ps >= blanking_ps + lag_ps) begin
        return $sformatf("channel %0d drops frame %0d, the first to start after the blanking at %0t, and writes frame %0d",
                         channel, started[channel][index].number, real'(blanking_ps) / 1000.0,
                         started[channel][written].number);
      end
    end
    return "";
  endfunction

  // A core reset can end just before a blanking, so the design may take that one or the next.
  function automatic void judge_restart_now(input int channel);
    string verdict;
    longint lag_ps;
    restart[channel].judged = 1;
    if (restart[channel].blanking_ps < 0) begin
      fail($sformatf("channel %0d writes at %0t after its restart, and lane %0d has shown no start of vertical blanking",
                     channel, real'(restart[channel].write_ps) / 1000.0, channel));
      return;
    end
    verdict = judge_restart(channel, restart[channel].blanking_ps);
    lag_ps = longint'(real'(BLANKING_LAG) * scmp_tb.pixel_period[channel] * 1000.0);
    if (verdict != "" && restart[channel].next_blanking_ps >= 0
        && restart[channel].blanking_ps < restart[channel].restart_ps + lag_ps) begin
      if (judge_restart(channel, restart[channel].next_blanking_ps) == "") begin
        verdict = "";
      end
    end
    expect_true(verdict == "", verdict == "" ? $sformatf("channel %0d starts writing after its restart with a new frame in buffer 0, after the next blanking",
                                                         channel) : verdict);
  endfunction

  always @(posedge scmp_tb.core_clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (!restart[channel].judged && restart[channel].write_seen && restart[channel].blanking_ps >= 0
          && (restart[channel].next_blanking_ps >= 0
              || restart[channel].blanking_ps >= restart[channel].restart_ps
                 + longint'(real'(BLANKING_LAG) * scmp_tb.pixel_period[channel] * 1000.0))) begin
        judge_restart_now(channel);
      end
    end
  end

  task automatic wait_stopped(input logic [3:0] mask, input int timeout_ring_cycles = 3000);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(TOP, STATUS, status);
      polls++;
    end while ((status[3:0] & mask) != mask && polls * 14 < timeout_ring_cycles);
    if ((status[3:0] & mask) != mask) begin
      fail($sformatf("channels %b not stopped, STATUS %h", mask, status));
    end
    for (int channel = 0; channel < 4; channel++) begin
      if (mask[channel]) begin
        lane_off(channel);
      end
    end
  endtask

  task automatic wait_running(input logic [3:0] mask);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(TOP, STATUS, status);
      polls++;
    end while ((status[7:4] & mask) != mask && polls < 100);
    if ((status[7:4] & mask) != mask) begin
      fail($sformatf("channels %b not running, STATUS %h", mask, status));
    end
  endtask

  // frames for the stream
  function automatic void queue_frames(input int channel, input int count, input int padded_tile = -1);
    for (int index = 0; index < count; index++) begin
      scmp_tb.u_driver.queue_frame(channel, next_sequence[channel], padded_tile);
      next_sequence[channel]++;
    end
  endfunction

  always @(posedge scmp_tb.core_clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (feed[channel] && scmp_tb.u_driver.pending[channel].size() < feed_depth) begin
        queue_frames(channel, 1);
      end
    end
  end

  task automatic wait_shown(input int channel, input int count, input int timeout_us);
    int target;
    realtime limit;
    target = lane[channel].frames_shown + count;
    limit = $realtime + timeout_us * 1000.0;
    while (lane[channel].frames_shown < target && $realtime < limit) begin
      core_cycles(64);
    end
    if (lane[channel].frames_shown < target) begin
      fail($sformatf("lane %0d showed %0d of %0d frames within %0d us", channel,
                     count - (target - lane[channel].frames_shown), count, timeout_us));
    end
  endtask

  task automatic wait_all_shown(input logic [3:0] mask, input int count, input int timeout_us);
    int target [4];
    realtime limit;
    bit done;
    limit = $realtime + timeout_us * 1000.0;
    for (int channel = 0; channel < 4; channel++) begin
      target[channel] = lane[channel].frames_shown + count;
    end
    do begin
      core_cycles(64);
      done = 1;
      for (int channel = 0; channel < 4; channel++) begin
        if (mask[channel] && lane[channel].frames_shown < target[channel]) begin
          done = 0;
        end
      end
    end while (!done && $realtime < limit);
    for (int channel = 0; channel < 4; channel++) begin
      if (mask[channel] && lane[channel].frames_shown < target[channel]) begin
        fail($sformatf("lane %0d showed %0d of %0d frames within %0d us", channel,
                       count - (target[channel] - lane[channel].frames_shown), count, timeout_us));
      end
    end
  endtask

  // wait until a lane reaches the start of a given active line
  task automatic wait_line(input int channel, input int line, input int timeout_us = 100);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (!(lane[channel].v == line && lane[channel].h < 4) && $realtime < limit) begin
      @(posedge scmp_tb.core_clk);
    end
    if ($realtime >= limit) begin
      fail($sformatf("lane %0d never reached line %0d", channel, line));
    end
  endtask

  // pending restart verdicts and the lanes' counts, at the end of each test
  task automatic conclude();
    core_cycles(200);
    for (int channel = 0; channel < 4; channel++) begin
      if (restart[channel].write_seen && !restart[channel].judged) begin
        judge_restart_now(channel);
      end
    end
    for (int channel = 0; channel < 4; channel++) begin
      $display("NOTE lane %0d: %0d frames shown, %0d distinct, %0d blank, %0d underflow blanks, %0d errors",
               channel, lane[channel].frames_shown, lane[channel].distinct_frames, lane[channel].frames_blank,
               lane[channel].underflow_blanks, lane[channel].error_count);
    end
  endtask

  // counts of the tests that ended before the last one, for the summary
  int     earlier_lane_errors = 0;
  int     earlier_frames [4] = '{0, 0, 0, 0};
  longint earlier_stream_beats = 0;
  longint earlier_write_beats = 0;
  longint earlier_read_beats = 0;
  int     earlier_packets = 0;

  // Ends a test and returns the bench to its power-on state for the next one. Error counts, the
  // first error and the checks passed are kept, so that the run fails if either test does.
  task automatic restart_bench();
    realtime stop_ns;
    conclude();
    $display("NOTE test %s ends at %0.1f ns", scmp_tb.test_name, $realtime);
    for (int channel = 0; channel < 4; channel++) begin
      earlier_lane_errors += lane[channel].error_count;
      earlier_frames[channel] += lane[channel].frames_shown;
    end
    earlier_stream_beats += scmp_tb.u_driver.accepted_beats;
    earlier_write_beats += scmp_tb.u_noc.write_beats_done;
    earlier_read_beats += scmp_tb.u_noc.read_beats_done;
    earlier_packets += scmp_tb.u_ring.packets_returned;

    // every clock ends its period low, the ring clock's last after at most 10 ns
    scmp_tb.outputs_armed = 0;
    scmp_tb.clocks_running = 0;
    #(2.0 * scmp_tb.ring_period);

    // bench state as at power-on
    scmp_tb.watchdog_ns = 3000000;
    enable_mask = 4'd0;
    next_sequence = '{1, 1, 1, 1};
    feed = '{0, 0, 0, 0};
    feed_depth = 2;
    commands.delete();
    scmp_tb.u_noc.power_on();
    scmp_tb.u_axi_checker.power_on();
    scmp_tb.u_driver.power_on();
    scmp_tb.u_ring.power_on();
    scmp_tb.u_lane0.power_on();
    scmp_tb.u_lane1.power_on();
    scmp_tb.u_lane2.power_on();
    scmp_tb.u_lane3.power_on();
    scmp_tb.u_faults.power_on();
    scmp_tb.u_runs_stream.power_on();
    scmp_tb.u_runs_check.power_on();
    scmp_tb.u_runs_memory.power_on();
    state_init();

    // the next test starts on a whole microsecond
    stop_ns = $realtime;
    #(real'(longint'(stop_ns / 1000.0) + 1) * 1000.0 - stop_ns);
    scmp_tb.origin_ns = $realtime;
  endtask

  task automatic finish();
    int total;
    conclude();
    if (!scmp_tb.u_vectors.done) begin
      fail("vector check did not run");
    end
    total = bench_errors + scmp_tb.u_noc.error_count + scmp_tb.u_axi_checker.error_count
            + scmp_tb.u_driver.error_count + scmp_tb.u_ring.error_count + scmp_tb.u_faults.error_count
            + scmp_tb.u_vectors.error_count + earlier_lane_errors;
    for (int channel = 0; channel < 4; channel++) begin
      total += lane[channel].error_count;
    end
    $display("NOTE errors: bench %0d, NoC %0d, AXI %0d, stream %0d, ring %0d, faults %0d, vectors %0d, lanes of earlier tests %0d",
             bench_errors, scmp_tb.u_noc.error_count, scmp_tb.u_axi_checker.error_count, scmp_tb.u_driver.error_count,
             scmp_tb.u_ring.error_count, scmp_tb.u_faults.error_count, scmp_tb.u_vectors.error_count,
             earlier_lane_errors);
    $display("SUMMARY test %s: %0.1f us, frames shown %0d/%0d/%0d/%0d, %0d stream beats, %0d AXI write and %0d read beats, %0d ring packets, %0d checks passed, %0d errors",
             scmp_tb.run_name, $realtime / 1000.0, earlier_frames[0] + lane[0].frames_shown,
             earlier_frames[1] + lane[1].frames_shown, earlier_frames[2] + lane[2].frames_shown,
             earlier_frames[3] + lane[3].frames_shown, earlier_stream_beats + scmp_tb.u_driver.accepted_beats,
             earlier_write_beats + scmp_tb.u_noc.write_beats_done, earlier_read_beats + scmp_tb.u_noc.read_beats_done,
             earlier_packets + scmp_tb.u_ring.packets_returned, checks_passed, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      if (first_error == "") begin
        first_error = "no message recorded";
      end
      if (total == 1) begin
        $display("BENCH FAIL: 1 error, first at %s", first_error);
      end else begin
        $display("BENCH FAIL: %0d errors, first at %s", total, first_error);
      end
    end
    $finish;
  endtask

endmodule
