// Station 0 of the register ring: channel enables, status, icon loads and the
// memory configuration of every channel. Configuration writes and icon loads are
// taken only while the channel's ENABLE bit is 0 and its stopped status,
// synchronized into the ring clock, is set. A ring reset clears the enables at
// once and each channel's configuration once that channel has stopped.
module scmp_ring_station_top (
  input  logic          clock,
  input  logic          reset_n,

  // ring
  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_valid,
  input  logic          ring_in_sop,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_valid,
  output logic          ring_out_sop,
  output logic          ring_ready,

  // core status, synchronized here
  input  logic          status_clock,
  input  logic          status_reset_n,
  input  logic          core_reset_ring_n,
  output logic          status_busy,
  input  logic [3:0]    channel_stopped,
  input  logic [3:0]    channel_running,
  input  logic [3:0]    fault_memory,
  input  logic [3:0]    fault_stream,
  input  logic [63:0]   ecc_count,
  input  logic [63:0]   buffer_status,
  input  logic [3:0]    icon_ack,

  // configuration, static while the channel runs
  output logic [3:0]    channel_enable,
  output logic [3:0]    config_open,
  output logic [19:0]   frame_tiles,
  output logic [47:0]   frame_lines,
  output logic [111:0]  base0,
  output logic [111:0]  base1,

  // icon load, static while requested
  output logic [3:0]    icon_request,
  output logic [7:0]    icon_address,
  output logic [63:0]   icon_data
);

  localparam logic [31:0] STATION_ID = 32'h53434D50;
  localparam logic [31:0] FRAME_RESET = 32'h0870001E;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_ENABLE = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_FAULT = 8'h03;
  localparam logic [7:0] ADDRESS_ICON_ADDR = 8'h04;
  localparam logic [7:0] ADDRESS_ICON_DATA_LO = 8'h05;
  localparam logic [7:0] ADDRESS_ICON_DATA_HI = 8'h06;

  localparam logic [2:0] OFFSET_BASE0_LO = 3'd0;
  localparam logic [2:0] OFFSET_BASE0_HI = 3'd1;
  localparam logic [2:0] OFFSET_BASE1_LO = 3'd2;
  localparam logic [2:0] OFFSET_BASE1_HI = 3'd3;
  localparam logic [2:0] OFFSET_FRAME = 3'd4;
  localparam logic [2:0] OFFSET_ECC_COUNT = 3'd5;
  localparam logic [2:0] OFFSET_BUFFERS = 3'd6;

  logic         ready_flop;
  logic [7:0]   address;
  logic [31:0]  read_data;
  logic         address_known;
  logic         write_allowed;
  logic         write_valid;
  logic [31:0]  write_data;

  logic [3:0]   stopped_ring;
  logic [3:0]   running_ring;
  logic [7:0]   fault_core;
  logic [7:0]   fault_ring;
  logic [63:0]  ecc_count_ring;
  logic [63:0]  buffer_status_ring;
  logic [3:0]   icon_ack_ring;

  logic [9:0]   icon_pointer;
  logic [31:0]  icon_data_low;
  logic [31:0]  icon_data_high;
  logic         icon_pending;
  logic [1:0]   icon_channel;

  logic [3:0]   clear_pending;
  logic [27:0]  base0_register [4];
  logic [27:0]  base1_register [4];
  logic [4:0]   tiles_register [4];
  logic [11:0]  lines_register [4];

  logic         channel_space;
  logic [1:0]   address_channel;

  // per-channel counters by an explicit select, not a variable part-select
  function automatic logic [15:0] ecc_count_of(input logic [1:0] channel);
    logic [15:0] value;
    value = '0;
    for (int index = 0; index < 4; index++) begin
      if (channel == 2'(index)) begin
        value = ecc_count_ring[16 * index +: 16];
      end
    end
    return value;
  endfunction

  function automatic logic [15:0] buffer_status_of(input logic [1:0] channel);
    logic [15:0] value;
    value = '0;
    for (int index = 0; index < 4; index++) begin
      if (channel == 2'(index)) begin
        value = buffer_status_ring[16 * index +: 16];
      end
    end
    return value;
  endfunction
  logic [2:0]   address_offset;

  // packet engine
  scmp_ring_node u_node (
    .clock(clock),
    .reset_n(reset_n),
    .station(3'd0),
    .in_data(ring_in_data),
    .in_valid(ring_in_valid),
    .in_sop(ring_in_sop),
    .out_data(ring_out_data),
    .out_valid(ring_out_valid),
    .out_sop(ring_out_sop),
    .address(address),
    .read_data(read_data),
    .address_known(address_known),
    .write_allowed(write_allowed),
    .write_valid(write_valid),
    .write_data(write_data)
  );

  // Every station leaves reset on the same edge as this flop. The reset is
  // applied to the port as well, because the flop takes it only at the next
  // edge and no byte may be sent while the stations are in reset.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready_flop <= 1'b0;
    end else begin
      ready_flop <= 1'b1;
    end
  end

  assign ring_ready = reset_n & ready_flop;

  // The stopped, running and fault bits are levels, each through its own
  // synchronizer. Faults need no reset here, since they follow the core
  // within two edges.
  for (genvar index = 0; index < 4; index++) begin : g_status_sync

    // reset 0 so that no clear or write is taken before the true status arrives
    scmp_sync_bit #(
      .RESET_VALUE(1'b0)
    ) u_stopped (
      .clock(clock),
      .reset_n(reset_n),
      .data_in(channel_stopped[index]),
      .data_out(stopped_ring[index])
    );

    scmp_sync_bit #(
      .RESET_VALUE(1'b0)
    ) u_running (
      .clock(clock),
      .reset_n(reset_n),
      .data_in(channel_running[index]),
      .data_out(running_ring[index])
    );

    scmp_sync_bit #(
      .RESET_VALUE(1'b0)
    ) u_icon_ack (
      .clock(clock),
      .reset_n(reset_n),
      .data_in(icon_ack[index]),
      .data_out(icon_ack_ring[index])
    );

  end

  assign fault_core = {fault_stream, fault_memory};

  for (genvar index = 0; index < 8; index++) begin : g_fault_sync
    scmp_sync_bit #(
      .RESET_VALUE(1'b0)
    ) u_fault (
      .clock(clock),
      .reset_n(1'b1),
      .data_in(fault_core[index]),
      .data_out(fault_ring[index])
    );
  end

  // Counters and buffer states by handshake, one 16-bit field at a time, so
  // that a read returns a value the field has held. The copies are reset with
  // the core as well, since a core reset clears the fields and a handshake
  // reset on one side alone would leave the old value here.
  logic         status_ring_reset_n;
  logic [7:0]   field_busy;

  assign status_ring_reset_n = reset_n & core_reset_ring_n;

  for (genvar index = 0; index < 4; index++) begin : g_counter_sync

    scmp_sync_bus #(
      .WIDTH(16)
    ) u_ecc_count_sync (
      .source_clock(status_clock),
      .source_reset_n(status_reset_n),
      .source_data(ecc_count[16 * index +: 16]),
      .source_busy(field_busy[2 * index]),
      .destination_clock(clock),
      .destination_reset_n(status_ring_reset_n),
      .destination_data(ecc_count_ring[16 * index +: 16])
    );

    scmp_sync_bus #(
      .WIDTH(16)
    ) u_buffer_status_sync (
      .source_clock(status_clock),
      .source_reset_n(status_reset_n),
      .source_data(buffer_status[16 * index +: 16]),
      .source_busy(field_busy[2 * index + 1]),
      .destination_clock(clock),
      .destination_reset_n(status_ring_reset_n),
      .destination_data(buffer_status_ring[16 * index +: 16])
    );

  end

  // keeps the shared clock running until every field's last value is across
  assign status_busy = |field_busy;

  // A stopped channel whose ENABLE bit is still 1 restarts by itself when a
  // pixel or core reset ends, so it takes no configuration.
  assign config_open = stopped_ring & ~channel_enable;

  // address decode
  assign channel_space = (address[7:4] == 4'h1) || (address[7:4] == 4'h2);
  assign address_channel = address[4:3] ^ 2'b10;
  assign address_offset = address[2:0];
  assign icon_channel = icon_pointer[9:8];
  assign icon_pending = (|icon_request) | (|icon_ack_ring);

  // config_open falls on the edge at which an ENABLE write sets the bit, and
  // a channel starts only once the bit is set, so no write lands on a
  // starting channel.
  always_comb begin
    read_data = 32'h0;
    address_known = 1'b1;
    write_allowed = 1'b1;
    if (channel_space) begin
      write_allowed = config_open[address_channel];
      case (address_offset)
        OFFSET_BASE0_LO: begin
          read_data = {base0_register[address_channel][19:0], 12'h000};
        end
        OFFSET_BASE0_HI: begin
          read_data = {24'h0, base0_register[address_channel][27:20]};
        end
        OFFSET_BASE1_LO: begin
          read_data = {base1_register[address_channel][19:0], 12'h000};
        end
        OFFSET_BASE1_HI: begin
          read_data = {24'h0, base1_register[address_channel][27:20]};
        end
        OFFSET_FRAME: begin
          read_data = {4'h0, lines_register[address_channel], 11'h000, tiles_register[address_channel]};
        end
        OFFSET_ECC_COUNT: begin
          read_data = {16'h0, ecc_count_of(address_channel)};
          write_allowed = 1'b1;
        end
        OFFSET_BUFFERS: begin
          read_data = {16'h0, buffer_status_of(address_channel)};
          write_allowed = 1'b1;
        end
        default: begin
          address_known = 1'b0;
        end
      endcase
    end else begin
      case (address)
        ADDRESS_ID: begin
          read_data = STATION_ID;
        end
        ADDRESS_ENABLE: begin
          read_data = {28'h0, channel_enable};
        end
        ADDRESS_STATUS: begin
          read_data = {23'h0, icon_pending, running_ring, stopped_ring};
        end
        ADDRESS_FAULT: begin
          read_data = {24'h0, fault_ring};
        end
        ADDRESS_ICON_ADDR: begin
          read_data = {22'h0, icon_pointer};
          write_allowed = ~icon_pending;
        end
        ADDRESS_ICON_DATA_LO: begin
          read_data = icon_data_low;
          write_allowed = ~icon_pending;
        end
        ADDRESS_ICON_DATA_HI: begin
          write_allowed = ~icon_pending & config_open[icon_channel];
        end
        default: begin
          address_known = 1'b0;
        end
      endcase
    end
  end

  // enables, cleared at once by a ring reset
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      channel_enable <= 4'h0;
    end else if (write_valid && address == ADDRESS_ENABLE) begin
      channel_enable <= write_data[3:0];
    end
  end

  // icon load handshake
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      icon_pointer <= 10'h000;
      icon_data_low <= 32'h0;
      icon_request <= 4'h0;
    end else begin
      if (write_valid && address == ADDRESS_ICON_ADDR) begin
        icon_pointer <= write_data[9:0];
      end
      if (write_valid && address == ADDRESS_ICON_DATA_LO) begin
        icon_data_low <= write_data;
      end
      if (write_valid && address == ADDRESS_ICON_DATA_HI) begin
        icon_request[icon_channel] <= 1'b1;
      end
      // the word stays in its channel when the pointer advances
      if (|(icon_request & icon_ack_ring)) begin
        icon_request <= 4'h0;
        icon_pointer[7:0] <= icon_pointer[7:0] + 8'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (write_valid && address == ADDRESS_ICON_DATA_HI) begin
      icon_data_high <= write_data;
    end
  end

  assign icon_address = icon_pointer[7:0];
  assign icon_data = {icon_data_high, icon_data_low};

  // channel configuration
  // These registers have no reset of their own: a ring reset marks them for
  // clearing, which happens only once the channel has stopped, so a draining
  // channel keeps its addresses.
  for (genvar channel = 0; channel < 4; channel++) begin : g_config

    logic clear_now;
    logic write_here;

    assign clear_now = clear_pending[channel] & config_open[channel];
    assign write_here = write_valid & channel_space & (address_channel == 2'(channel));

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        clear_pending[channel] <= 1'b1;
      end else if (clear_now) begin
        clear_pending[channel] <= 1'b0;
      end
    end

    always_ff @(posedge clock) begin
      if (write_here && address_offset == OFFSET_BASE0_LO) begin
        base0_register[channel][19:0] <= write_data[31:12];
      end else if (clear_now) begin
        base0_register[channel][19:0] <= 20'h0;
      end
      if (write_here && address_offset == OFFSET_BASE0_HI) begin
        base0_register[channel][27:20] <= write_data[7:0];
      end else if (clear_now) begin
        base0_register[channel][27:20] <= 8'h0;
      end
      if (write_here && address_offset == OFFSET_BASE1_LO) begin
        base1_register[channel][19:0] <= write_data[31:12];
      end else if (clear_now) begin
        base1_register[channel][19:0] <= 20'h0;
      end
      if (write_here && address_offset == OFFSET_BASE1_HI) begin
        base1_register[channel][27:20] <= write_data[7:0];
      end else if (clear_now) begin
        base1_register[channel][27:20] <= 8'h0;
      end
      if (write_here && address_offset == OFFSET_FRAME) begin
        tiles_register[channel] <= write_data[4:0];
        lines_register[channel] <= write_data[27:16];
      end else if (clear_now) begin
        tiles_register[channel] <= FRAME_RESET[4:0];
        lines_register[channel] <= FRAME_RESET[27:16];
      end
    end

    assign base0[28 * channel +: 28] = base0_register[channel];
    assign base1[28 * channel +: 28] = base1_register[channel];
    assign frame_tiles[5 * channel +: 5] = tiles_register[channel];
    assign frame_lines[12 * channel +: 12] = lines_register[channel];

  end

endmodule
