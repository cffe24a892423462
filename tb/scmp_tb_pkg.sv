// Reference functions and shared state of the testbench
package scmp_tb_pkg;

  localparam int TILE_WIDTH = 128;
  localparam int TILE_HEIGHT = 64;
  localparam int TILE_BYTES = 36864;
  localparam int CHECK_OFFSET = 32768;
  localparam logic [31:0] REGION_OUTSIDE = 32'hC0000000;

  // CRC-32 of IEEE 802.3, reflected, no initial value or final inversion
  function automatic logic [31:0] crc32_byte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] crc;
    crc = state ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_word(input logic [31:0] state, input logic [31:0] data);
    logic [31:0] crc;
    crc = state;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      crc = crc32_byte(crc, data[8*byte_index +: 8]);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_step64(input logic [31:0] state, input logic [63:0] data);
    return crc32_word(crc32_word(state, data[31:0]), data[63:32]);
  endfunction

  // Hsiao (72,64) columns
  function automatic logic [7:0] hsiao_column(input int index);
    int found;
    int weight;
    found = 0;
    weight = (index < 56) ? 3 : 5;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == weight) begin
        if (found == ((index < 56) ? index : index - 56)) begin
          return value[7:0];
        end
        found++;
      end
    end
    return 8'h00;
  endfunction

  logic [7:0] hsiao_table [64];

  function automatic void hsiao_init();
    for (int index = 0; index < 64; index++) begin
      hsiao_table[index] = hsiao_column(index);
    end
  endfunction

  function automatic logic [7:0] hsiao_encode(input logic [63:0] data);
    logic [7:0] check;
    check = 8'h00;
    for (int index = 0; index < 64; index++) begin
      if (data[index]) begin
        check = check ^ hsiao_table[index];
      end
    end
    return check;
  endfunction

  // status 0 clean, 1 corrected, 2 uncorrectable
  function automatic void hsiao_decode(input logic [63:0] data, input logic [7:0] check,
                                       output logic [63:0] corrected, output logic [1:0] status);
    logic [7:0] syndrome;
    syndrome = hsiao_encode(data) ^ check;
    corrected = data;
    status = 2'd0;
    if (syndrome != 8'h00) begin
      status = 2'd2;
      if ($countones(syndrome) == 1) begin
        status = 2'd1;
      end
      for (int index = 0; index < 64; index++) begin
        if (syndrome == hsiao_table[index]) begin
          corrected[index] = ~data[index];
          status = 2'd1;
        end
      end
    end
  endfunction

  // blend of one 10-bit component
  function automatic logic [9:0] blend_component(input logic [9:0] below, input logic [9:0] colour,
                                                 input logic [7:0] alpha);
    int weight;
    int sum;
    weight = int'(alpha) + int'(alpha >> 7);
    sum = int'(colour) * weight + int'(below) * (256 - weight);
    return 10'(sum >> 8);
  endfunction

  function automatic logic [29:0] blend_pixel(input logic [29:0] below, input logic [29:0] colour,
                                              input logic [7:0] alpha);
    logic [29:0] result;
    for (int component = 0; component < 3; component++) begin
      result[10*component +: 10] = blend_component(below[10*component +: 10], colour[10*component +: 10], alpha);
    end
    return result;
  endfunction

  // test pattern of the tile CRC vectors, used for every background tile
  function automatic logic [31:0] pattern_pixel(input logic [31:0] seed, input logic [31:0] index);
    return seed * 32'h9E3779B1 + index * 32'h85EBCA77;
  endfunction

  function automatic logic [31:0] pattern_tile_crc(input logic [31:0] seed, input int pixels);
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int index = 0; index < pixels; index += 2) begin
      state = crc32_step64(state, {pattern_pixel(seed, index + 1), pattern_pixel(seed, index)});
    end
    return ~state;
  endfunction

  // beat 0 of tile 0 of a frame
  function automatic logic [255:0] first_beat(input logic [31:0] seed);
    logic [255:0] data;
    for (int pixel = 0; pixel < 8; pixel++) begin
      data[32*pixel +: 32] = pattern_pixel(seed, 32'(pixel));
    end
    return data;
  endfunction

  // configuration mirror, kept by the bench as it writes the registers
  typedef struct packed {
    bit              enable;
    bit              region_enable;
    int              x;
    int              y;
    int              width;
    int              height;
    logic [3:0][29:0] colour;
    logic [3:0][7:0] alpha;
    int              region_x0;
    int              region_x1;
    int              region_y0;
    int              region_y1;
  } layer_config_t;

  typedef struct packed {
    int              h_active;
    int              h_front;
    int              h_sync;
    int              h_back;
    int              v_active;
    int              v_front;
    int              v_sync;
    int              v_back;
    int              tiles_per_row;
    int              lines;
    logic [1:0][39:0] base;
    layer_config_t [1:0] layer;
  } channel_config_t;

  channel_config_t channel_config [4];
  logic [1:0] icon [4][2][64][64];

  // a variable bound keeps Verilator from unrolling the icon loops at every call
  int icon_edge = 64;

  // frames that the stream has sent completely, per channel
  typedef struct packed {
    int          number;
    logic [31:0] seed;
    longint      done_cycle;
    longint      sof_ps;
  } frame_record_t;

  frame_record_t completed [4][$];

  // frames whose first beat the stream has sent since the channel's last restart
  frame_record_t started [4][$];

  // first error of the run, for the last line
  string first_error = "";

  function automatic void record_error(input string source, input string message);
    if (first_error == "") begin
      first_error = $sformatf("%0t %s: %s", $realtime, source, message);
    end
  endfunction

  // display checker state, shared with the bench; modes of a lane
  localparam int LANE_OFF = 0;
  localparam int LANE_STARTING = 1;
  localparam int LANE_RUNNING = 2;
  localparam int LANE_STOPPING = 3;

  typedef struct packed {
    int     mode;
    bit     enabled;
    bit     underflow_allowed;
    bit     every_frame;
    int     watch_x;
    int     watch_y;
    longint watch_ps;
    int     error_count;
    int     frames_shown;
    int     frames_blank;
    int     frames_started;
    int     distinct_frames;
    int     underflow_blanks;
    int     stop_blanks;
    int     last_sequence;
    int     largest_step;
    int     h;
    int     v;
    int     vblanks;
    longint vblank_ps;
    int     restarts;
    int     stops;
    bit     judge_reads;
    int     reads_judged;
    int     late_frames;
  } lane_state_t;

  lane_state_t lane [4];

  // restart of a channel, its blankings and first write
  typedef struct packed {
    longint       restart_ps;
    longint       blanking_ps;
    longint       next_blanking_ps;
    bit           write_seen;
    longint       write_ps;
    logic [39:0]  write_address;
    logic [255:0] write_data;
    bit           judged;
  } restart_t;

  restart_t restart [4];

  // reads of line 0 of tile 0 of a frame buffer, with the time of the request and of the first beat
  typedef struct packed {
    longint       request_ps;
    longint       data_ps;
    int           region;
    logic [255:0] data;
  } line_read_t;

  line_read_t first_line_reads [4][$];

  // The lane pins show the start of blanking a little after the display timing has it, and the
  // core side learns of it a little later again. The bench allows for both, in pixel cycles.
  localparam int BLANKING_LEAD = 16;
  localparam int BLANKING_LAG = 32;

  function automatic void lane_start(input int channel);
    lane[channel].enabled = 1;
    lane[channel].mode = LANE_STARTING;
    lane[channel].restarts++;
    restart[channel] = '0;
    restart[channel].restart_ps = longint'($realtime * 1000.0);
    restart[channel].blanking_ps = -1;
    restart[channel].next_blanking_ps = -1;
    started[channel].delete();
  endfunction

  function automatic void lane_stop(input int channel);
    if (lane[channel].mode != LANE_OFF) begin
      lane[channel].mode = LANE_STOPPING;
    end
    lane[channel].stops++;
  endfunction

  function automatic void lane_off(input int channel);
    lane[channel].enabled = 0;
    lane[channel].mode = LANE_OFF;
  endfunction

  // background words changed in memory by the bench, and lines not judged
  logic [31:0] background_override [logic [63:0]];
  int          dont_care_line [4];

  function automatic void state_init();
    hsiao_init();
    for (int channel = 0; channel < 4; channel++) begin
      channel_config[channel] = '0;
      lane[channel] = '0;
      lane[channel].watch_x = -1;
      lane[channel].watch_y = -1;
      lane[channel].last_sequence = -1;
      dont_care_line[channel] = -1;
      completed[channel].delete();
      started[channel].delete();
      first_line_reads[channel].delete();
      restart[channel] = '0;
      for (int layer = 0; layer < 2; layer++) begin
        for (int row = 0; row < icon_edge; row++) begin
          for (int column = 0; column < icon_edge; column++) begin
            icon[channel][layer][row][column] = 2'd0;
          end
        end
      end
    end
    background_override.delete();
  endfunction

  function automatic logic [31:0] frame_seed(input int channel, input int number);
    return {channel[1:0], 6'd0, number[15:0], 8'd0};
  endfunction

  function automatic int tile_lines(input int channel, input int tile_row);
    int remaining;
    remaining = channel_config[channel].lines - tile_row * TILE_HEIGHT;
    return (remaining < TILE_HEIGHT) ? remaining : TILE_HEIGHT;
  endfunction

  function automatic int tile_count(input int channel);
    return channel_config[channel].tiles_per_row * ((channel_config[channel].lines + TILE_HEIGHT - 1) / TILE_HEIGHT);
  endfunction

  function automatic logic [63:0] override_key(input logic [31:0] seed, input int x, input int y);
    return {seed, y[15:0], x[15:0]};
  endfunction

  // background pixel of a frame, as the stream sent it
  function automatic logic [31:0] background_pixel(input int channel, input logic [31:0] seed, input int x, input int y);
    int tile;
    int index;
    if (background_override.exists(override_key(seed, x, y))) begin
      return background_override[override_key(seed, x, y)];
    end
    tile = (y / TILE_HEIGHT) * channel_config[channel].tiles_per_row + x / TILE_WIDTH;
    index = (y % TILE_HEIGHT) * TILE_WIDTH + x % TILE_WIDTH;
    return pattern_pixel(seed + 32'(tile), 32'(index));
  endfunction

  // layer lookup at a pixel
  function automatic bit layer_present(input int channel, input int layer, input int x, input int y,
                                       output logic [1:0] index);
    layer_config_t settings;
    settings = channel_config[channel].layer[layer];
    index = 2'd0;
    if (!settings.enable || x < settings.x || x >= settings.x + settings.width
        || y < settings.y || y >= settings.y + settings.height) begin
      return 0;
    end
    index = icon[channel][layer][y - settings.y][x - settings.x];
    return 1;
  endfunction

  function automatic logic [29:0] expected_pixel(input int channel, input logic [31:0] seed, input int x, input int y);
    logic [29:0] result;
    logic [1:0] index;
    result = background_pixel(channel, seed, x, y)[29:0];
    for (int layer = 0; layer < 2; layer++) begin
      if (layer_present(channel, layer, x, y, index)) begin
        result = blend_pixel(result, channel_config[channel].layer[layer].colour[index],
                             channel_config[channel].layer[layer].alpha[index]);
      end
    end
    return result;
  endfunction

  // value that a region signs at a pixel
  function automatic logic [31:0] region_value(input int channel, input int layer, input int x, input int y);
    logic [1:0] index;
    logic [1:0] upper_index;
    if (!layer_present(channel, layer, x, y, index)) begin
      return REGION_OUTSIDE;
    end
    if (channel_config[channel].layer[layer].alpha[index] != 8'd255) begin
      return REGION_OUTSIDE;
    end
    if (layer == 0 && layer_present(channel, 1, x, y, upper_index)
        && channel_config[channel].layer[1].alpha[upper_index] != 8'd0) begin
      return REGION_OUTSIDE;
    end
    return {2'b00, channel_config[channel].layer[layer].colour[index]};
  endfunction

  function automatic logic [31:0] region_signature(input int channel, input int layer);
    logic [31:0] state;
    layer_config_t settings;
    settings = channel_config[channel].layer[layer];
    state = 32'hFFFFFFFF;
    for (int y = settings.region_y0; y <= settings.region_y1; y++) begin
      for (int x = settings.region_x0; x <= settings.region_x1; x++) begin
        state = crc32_word(state, region_value(channel, layer, x, y));
      end
    end
    return ~state;
  endfunction

  // icon store word: layer w[7], row w[6:1], columns 32 x w[0] onwards
  function automatic logic [63:0] icon_word(input int channel, input int word);
    logic [63:0] result;
    int layer;
    int row;
    int first;
    layer = (word >> 7) & 1;
    row = (word >> 1) & 63;
    first = 32 * (word & 1);
    for (int column = 0; column < 32; column++) begin
      result[2*column +: 2] = icon[channel][layer][row][first + column];
    end
    return result;
  endfunction

  function automatic logic [31:0] pack_blank(input int front, input int sync, input int back);
    return {8'd0, back[7:0], sync[7:0], front[7:0]};
  endfunction

endpackage
