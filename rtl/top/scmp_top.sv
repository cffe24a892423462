// Saury-SCMP top level
module scmp_top (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pix_clk0,
  input  logic         pix_clk1,
  input  logic         pix_clk2,
  input  logic         pix_clk3,
  input  logic         pix_rst_n0,
  input  logic         pix_rst_n1,
  input  logic         pix_rst_n2,
  input  logic         pix_rst_n3,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // compositor stream
  input  logic         cmp_valid,
  output logic         cmp_ready,
  input  logic [255:0] cmp_data,
  input  logic [1:0]   cmp_channel,
  input  logic         cmp_sof,
  input  logic         cmp_last,

  // memory NoC
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // display lanes
  output logic [59:0]  lane0_pixel,
  output logic         lane0_de,
  output logic         lane0_hs,
  output logic         lane0_vs,
  output logic         fwd_clk0,
  output logic [59:0]  lane1_pixel,
  output logic         lane1_de,
  output logic         lane1_hs,
  output logic         lane1_vs,
  output logic         fwd_clk1,
  output logic [59:0]  lane2_pixel,
  output logic         lane2_de,
  output logic         lane2_hs,
  output logic         lane2_vs,
  output logic         fwd_clk2,
  output logic [59:0]  lane3_pixel,
  output logic         lane3_de,
  output logic         lane3_hs,
  output logic         lane3_vs,
  output logic         fwd_clk3,

  // faults
  output logic [3:0]   fault_crc,
  output logic [3:0]   fault_region,
  output logic [3:0]   fault_underflow,
  output logic [3:0]   fault_memory,
  output logic [3:0]   fault_stream,

  // register ring
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  input  logic         ring_in_sop,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  output logic         ring_out_sop,
  output logic         ring_ready,

  // scan
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // clocks and resets
  logic [3:0]          pix_clk;
  logic [3:0]          pix_rst_n;
  logic                core_reset_n;
  logic                ring_reset_n;
  logic                core_reset_ring_n;
  logic [3:0]          pix_reset_n;
  logic [3:0]          partition_pix_reset_n;
  logic [3:0]          pixel_reset_active;
  logic [3:0]          pixel_parked;
  logic [3:0]          pixel_wake;
  logic [3:0]          channel_clock;
  logic                shared_clock;
  logic [3:0]          pixel_clock;
  logic [3:0]          channel_clock_request;
  logic [3:0]          icon_clock_request;

  // channel control
  logic [3:0]          channel_run;
  logic [3:0]          channel_stopped;
  logic [3:0]          channel_active;
  logic [3:0]          channel_drain;
  logic [3:0]          channel_idle;
  logic [3:0]          channel_reset;
  logic [3:0]          partition_core_reset_n;
  logic [3:0]          blank_take;
  logic [3:0]          stopped;
  logic [3:0]          running;

  // configuration
  logic [3:0]          ring_enable;
  logic [3:0]          config_open;
  logic [3:0][4:0]     frame_tiles;
  logic [3:0][11:0]    frame_lines;
  logic [3:0][39:12]   base0;
  logic [3:0][39:12]   base1;
  logic [3:0]          icon_request;
  logic [7:0]          icon_address;
  logic [63:0]         icon_data;
  logic [3:0]          icon_ack;

  // memory path
  logic                cmp_valid_shared;
  logic                cmp_ready_shared;
  logic                shared_idle;
  logic [3:0]          prefetch_write_valid;
  logic [3:0][255:0]   prefetch_write_data;
  logic [3:0]          prefetch_write_first;
  logic [3:0]          prefetch_write_buffer;
  logic [3:0][8:0]     prefetch_free;
  logic [3:0]          read_start;
  logic [3:0]          read_hold;
  logic [3:0]          segment_open;
  logic [3:0]          reference_request_valid;
  logic [3:0]          reference_request_ready;
  logic [3:0]          reference_request_buffer;
  logic [3:0][9:0]     reference_request_tile;
  logic [3:0]          reference_response_valid;
  logic [3:0][31:0]    reference_response_crc;
  logic [3:0]          memory_fault_memory;
  logic [3:0]          memory_fault_stream;
  logic [3:0]          station_fault_memory;
  logic [3:0]          station_fault_stream;
  logic [3:0][15:0]    ecc_count;
  logic [3:0][15:0]    buffer_status;
  logic                status_busy;
  logic                memory_bready;
  logic                memory_rready;

  // partitions
  logic [3:0]          partition_fault_crc;
  logic [3:0]          partition_fault_region;
  logic [3:0]          partition_fault_underflow;
  logic [3:0][59:0]    lane_pixel;
  logic [3:0]          lane_de;
  logic [3:0]          lane_hs;
  logic [3:0]          lane_vs;
  logic [3:0]          fwd_clk;
  logic [4:0][7:0]     ring_data;
  logic [4:0]          ring_valid;
  logic [4:0]          ring_sop;
  logic [3:0][2:0]     partition_scan_out;
  logic [3:0]          ring_scan_in;

  // links
  logic [3:0]          link_bg_valid;
  logic [3:0][255:0]   link_bg_data;
  logic [3:0]          link_bg_sof;
  logic [3:0]          link_bg_epoch;
  logic [3:0]          link_side_valid;
  logic [3:0]          link_side_kind;
  logic [3:0][63:0]    link_side_data;
  logic [3:0]          link_bg_credit;
  logic [3:0]          link_side_credit;
  logic [3:0]          link_icon_request;
  logic [3:0]          link_icon_layer;
  logic [3:0][5:0]     link_icon_row;
  logic [3:0]          link_blank;
  logic [3:0]          link_blank_epoch;

  assign pix_clk = {pix_clk3, pix_clk2, pix_clk1, pix_clk0};
  assign pix_rst_n = {pix_rst_n3, pix_rst_n2, pix_rst_n1, pix_rst_n0};

  scmp_reset_control u_reset_control (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .channel_reset(channel_reset),
    .core_reset_n(core_reset_n),
    .ring_reset_n(ring_reset_n),
    .core_reset_ring_n(core_reset_ring_n),
    .pix_reset_n(pix_reset_n),
    .partition_pix_reset_n(partition_pix_reset_n),
    .pixel_reset_active(pixel_reset_active)
  );

  scmp_clock_control u_clock_control (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .channel_clock_request(channel_clock_request),
    .icon_clock_request(icon_clock_request),
    .shared_idle(shared_idle),
    .status_busy(status_busy),
    .channel_clock(channel_clock),
    .shared_clock(shared_clock),
    .cmp_valid(cmp_valid),
    .cmp_last(cmp_last),
    .cmp_ready_shared(cmp_ready_shared),
    .cmp_valid_shared(cmp_valid_shared),
    .cmp_ready(cmp_ready),
    .pix_clk(pix_clk),
    .pix_reset_n(pix_reset_n),
    .partition_pix_reset_n(partition_pix_reset_n),
    .pixel_wake(pixel_wake),
    .pixel_clock(pixel_clock),
    .pixel_parked(pixel_parked)
  );

  // register ring: top station, then channels 0 to 3
  // The station's configuration outputs cross into the core domain as static
  // values, since they change only while their channel's ENABLE bit is 0 and
  // the channel is stopped and in reset. Enables, icon loads and status cross
  // through synchronizers.
  assign ring_data[0] = ring_in_data;
  assign ring_valid[0] = ring_in_valid;
  assign ring_sop[0] = ring_in_sop;

  logic [7:0] station_out_data;
  logic       station_out_valid;
  logic       station_out_sop;

  scmp_ring_station_top u_ring_station (
    .clock(ring_clk),
    .reset_n(ring_reset_n),
    .ring_in_data(ring_data[0]),
    .ring_in_valid(ring_valid[0]),
    .ring_in_sop(ring_sop[0]),
    .ring_out_data(station_out_data),
    .ring_out_valid(station_out_valid),
    .ring_out_sop(station_out_sop),
    .ring_ready(ring_ready),
    .status_clock(shared_clock),
    .status_reset_n(core_reset_n),
    .core_reset_ring_n(core_reset_ring_n),
    .status_busy(status_busy),
    .channel_stopped(stopped),
    .channel_running(running),
    .fault_memory(station_fault_memory),
    .fault_stream(station_fault_stream),
    .ecc_count(ecc_count),
    .buffer_status(buffer_status),
    .icon_ack(icon_ack),
    .channel_enable(ring_enable),
    .config_open(config_open),
    .frame_tiles(frame_tiles),
    .frame_lines(frame_lines),
    .base0(base0),
    .base1(base1),
    .icon_request(icon_request),
    .icon_address(icon_address),
    .icon_data(icon_data)
  );

  // memory path
  scmp_memory_path u_memory_path (
    .clk_shared(shared_clock),
    .reset_n(core_reset_n),
    .cmp_valid(cmp_valid_shared),
    .cmp_ready(cmp_ready_shared),
    .cmp_data(cmp_data),
    .cmp_channel(cmp_channel),
    .cmp_sof(cmp_sof),
    .cmp_last(cmp_last),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(memory_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(memory_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .channel_active(channel_active),
    .channel_drain(channel_drain),
    .channel_idle(channel_idle),
    .channel_reset(channel_reset),
    .blank_take(blank_take),
    .frame_tiles(frame_tiles),
    .frame_lines(frame_lines),
    .base0(base0),
    .base1(base1),
    .prefetch_write_valid(prefetch_write_valid),
    .prefetch_write_data(prefetch_write_data),
    .prefetch_write_first(prefetch_write_first),
    .prefetch_write_buffer(prefetch_write_buffer),
    .prefetch_free(prefetch_free),
    .read_start(read_start),
    .read_hold(read_hold),
    .segment_open(segment_open),
    .reference_request_valid(reference_request_valid),
    .reference_request_ready(reference_request_ready),
    .reference_request_buffer(reference_request_buffer),
    .reference_request_tile(reference_request_tile),
    .reference_response_valid(reference_response_valid),
    .reference_response_crc(reference_response_crc),
    .fault_memory(memory_fault_memory),
    .fault_stream(memory_fault_stream),
    .ecc_count(ecc_count),
    .buffer_status(buffer_status),
    .shared_idle(shared_idle)
  );

  // The reset is applied to the response readies as well, because their flops
  // take it only at the next edge and no response may be taken in reset.
  assign axi_bready = core_reset_n & memory_bready;
  assign axi_rready = core_reset_n & memory_rready;

  // channels
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel

    logic         read_available;
    logic         read_ready;
    logic         read_first;
    logic         read_first_buffer;
    logic         read_enable;
    logic [255:0] read_data;
    logic         icon_read_ready;
    logic         icon_read_enable;
    logic [7:0]   icon_read_address;
    logic [63:0]  icon_read_data;

    logic [4:0]   fault_source;
    logic [4:0]   fault_held;
    logic [4:0]   fault_status;

    scmp_channel_control u_control (
      .clock(channel_clock[channel]),
      .clock_ungated(core_clk),
      .core_reset_n(core_reset_n),
      .ring_enable(ring_enable[channel]),
      .pixel_reset_active(pixel_reset_active[channel]),
      .pixel_parked(pixel_parked[channel]),
      .channel_stopped(channel_stopped[channel]),
      .link_blank(link_blank[channel]),
      .channel_run(channel_run[channel]),
      .partition_core_reset_n(partition_core_reset_n[channel]),
      .channel_idle(channel_idle[channel]),
      .channel_active(channel_active[channel]),
      .channel_drain(channel_drain[channel]),
      .channel_reset(channel_reset[channel]),
      .blank_take(blank_take[channel]),
      .clock_request(channel_clock_request[channel]),
      .pixel_wake(pixel_wake[channel]),
      .stopped(stopped[channel]),
      .running(running[channel]),
      .fault_in(fault_source),
      .fault_out(fault_held),
      .fault_status(fault_status)
    );

    assign fault_source = {
      memory_fault_stream[channel],
      memory_fault_memory[channel],
      partition_fault_underflow[channel],
      partition_fault_region[channel],
      partition_fault_crc[channel]
    };

    assign fault_crc[channel] = fault_held[0];
    assign fault_region[channel] = fault_held[1];
    assign fault_underflow[channel] = fault_held[2];
    assign fault_memory[channel] = fault_held[3];
    assign fault_stream[channel] = fault_held[4];
    assign station_fault_memory[channel] = fault_status[3];
    assign station_fault_stream[channel] = fault_status[4];

    scmp_prefetch_buffer u_prefetch (
      .clock(channel_clock[channel]),
      .reset_n(partition_core_reset_n[channel]),
      .flush(read_start[channel]),
      .write_valid(prefetch_write_valid[channel]),
      .write_data(prefetch_write_data[channel]),
      .write_first(prefetch_write_first[channel]),
      .write_buffer(prefetch_write_buffer[channel]),
      .free_words(prefetch_free[channel]),
      .read_available(read_available),
      .read_ready(read_ready),
      .read_first(read_first),
      .read_first_buffer(read_first_buffer),
      .read_enable(read_enable),
      .read_data(read_data)
    );

    scmp_icon_store u_icon (
      .clock(channel_clock[channel]),
      .clock_ungated(core_clk),
      .core_reset_n(core_reset_n),
      .load_request(icon_request[channel]),
      .load_address(icon_address),
      .load_data(icon_data),
      .load_ack(icon_ack[channel]),
      .clock_request(icon_clock_request[channel]),
      .read_ready(icon_read_ready),
      .read_enable(icon_read_enable),
      .read_address(icon_read_address),
      .read_data(icon_read_data)
    );

    scmp_link_sender u_link (
      .clock(channel_clock[channel]),
      .reset_n(partition_core_reset_n[channel]),
      .frame_tiles(frame_tiles[channel]),
      .frame_lines(frame_lines[channel]),
      .read_hold(read_hold[channel]),
      .read_start(read_start[channel]),
      .blank_epoch(link_blank_epoch[channel]),
      .segment_open(segment_open[channel]),
      .read_available(read_available),
      .read_ready(read_ready),
      .read_first(read_first),
      .read_first_buffer(read_first_buffer),
      .read_enable(read_enable),
      .read_data(read_data),
      .icon_read_ready(icon_read_ready),
      .icon_read_enable(icon_read_enable),
      .icon_read_address(icon_read_address),
      .icon_read_data(icon_read_data),
      .reference_request_valid(reference_request_valid[channel]),
      .reference_request_ready(reference_request_ready[channel]),
      .reference_request_buffer(reference_request_buffer[channel]),
      .reference_request_tile(reference_request_tile[channel]),
      .reference_response_valid(reference_response_valid[channel]),
      .reference_response_crc(reference_response_crc[channel]),
      .link_bg_valid(link_bg_valid[channel]),
      .link_bg_data(link_bg_data[channel]),
      .link_bg_sof(link_bg_sof[channel]),
      .link_bg_epoch(link_bg_epoch[channel]),
      .link_side_valid(link_side_valid[channel]),
      .link_side_kind(link_side_kind[channel]),
      .link_side_data(link_side_data[channel]),
      .link_bg_credit(link_bg_credit[channel]),
      .link_side_credit(link_side_credit[channel]),
      .link_icon_request(link_icon_request[channel]),
      .link_icon_layer(link_icon_layer[channel]),
      .link_icon_row(link_icon_row[channel])
    );

  end

  // Chains 0 to 3 and 5 to 8 reach the partitions straight from the ports
  // until the flow stitches the top's own flops ahead of them. The ring chain
  // runs through the partitions in ring order.
  assign ring_scan_in = {
    partition_scan_out[2][2],
    partition_scan_out[1][2],
    partition_scan_out[0][2],
    scan_in[9]
  };

  // The partitions are written out one by one, so that each carries its own
  // instance name.
  scmp_channel u_channel0 (
    .core_clk(channel_clock[0]),
    .core_rst_n(partition_core_reset_n[0]),
    .pix_clk(pixel_clock[0]),
    .pix_rst_n(partition_pix_reset_n[0]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .link_bg_valid(link_bg_valid[0]),
    .link_bg_data(link_bg_data[0]),
    .link_bg_sof(link_bg_sof[0]),
    .link_bg_epoch(link_bg_epoch[0]),
    .link_side_valid(link_side_valid[0]),
    .link_side_kind(link_side_kind[0]),
    .link_side_data(link_side_data[0]),
    .link_bg_credit(link_bg_credit[0]),
    .link_side_credit(link_side_credit[0]),
    .link_icon_request(link_icon_request[0]),
    .link_icon_layer(link_icon_layer[0]),
    .link_icon_row(link_icon_row[0]),
    .link_blank(link_blank[0]),
    .link_blank_epoch(link_blank_epoch[0]),
    .channel_run(channel_run[0]),
    .channel_stopped(channel_stopped[0]),
    .fault_crc(partition_fault_crc[0]),
    .fault_region(partition_fault_region[0]),
    .fault_underflow(partition_fault_underflow[0]),
    .ring_in_data(station_out_data),
    .ring_in_valid(station_out_valid),
    .ring_in_sop(station_out_sop),
    .ring_out_data(ring_data[1]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_sop(ring_sop[1]),
    .ring_station(3'd1),
    .ring_config_open(config_open[0]),
    .lane_pixel(lane_pixel[0]),
    .lane_de(lane_de[0]),
    .lane_hs(lane_hs[0]),
    .lane_vs(lane_vs[0]),
    .fwd_clk(fwd_clk[0]),
    .scan_en(scan_en),
    .scan_in({ring_scan_in[0], scan_in[5], scan_in[0]}),
    .scan_out(partition_scan_out[0])
  );

  scmp_channel u_channel1 (
    .core_clk(channel_clock[1]),
    .core_rst_n(partition_core_reset_n[1]),
    .pix_clk(pixel_clock[1]),
    .pix_rst_n(partition_pix_reset_n[1]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .link_bg_valid(link_bg_valid[1]),
    .link_bg_data(link_bg_data[1]),
    .link_bg_sof(link_bg_sof[1]),
    .link_bg_epoch(link_bg_epoch[1]),
    .link_side_valid(link_side_valid[1]),
    .link_side_kind(link_side_kind[1]),
    .link_side_data(link_side_data[1]),
    .link_bg_credit(link_bg_credit[1]),
    .link_side_credit(link_side_credit[1]),
    .link_icon_request(link_icon_request[1]),
    .link_icon_layer(link_icon_layer[1]),
    .link_icon_row(link_icon_row[1]),
    .link_blank(link_blank[1]),
    .link_blank_epoch(link_blank_epoch[1]),
    .channel_run(channel_run[1]),
    .channel_stopped(channel_stopped[1]),
    .fault_crc(partition_fault_crc[1]),
    .fault_region(partition_fault_region[1]),
    .fault_underflow(partition_fault_underflow[1]),
    .ring_in_data(ring_data[1]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_sop(ring_sop[1]),
    .ring_out_data(ring_data[2]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_sop(ring_sop[2]),
    .ring_station(3'd2),
    .ring_config_open(config_open[1]),
    .lane_pixel(lane_pixel[1]),
    .lane_de(lane_de[1]),
    .lane_hs(lane_hs[1]),
    .lane_vs(lane_vs[1]),
    .fwd_clk(fwd_clk[1]),
    .scan_en(scan_en),
    .scan_in({ring_scan_in[1], scan_in[6], scan_in[1]}),
    .scan_out(partition_scan_out[1])
  );

  scmp_channel u_channel2 (
    .core_clk(channel_clock[2]),
    .core_rst_n(partition_core_reset_n[2]),
    .pix_clk(pixel_clock[2]),
    .pix_rst_n(partition_pix_reset_n[2]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .link_bg_valid(link_bg_valid[2]),
    .link_bg_data(link_bg_data[2]),
    .link_bg_sof(link_bg_sof[2]),
    .link_bg_epoch(link_bg_epoch[2]),
    .link_side_valid(link_side_valid[2]),
    .link_side_kind(link_side_kind[2]),
    .link_side_data(link_side_data[2]),
    .link_bg_credit(link_bg_credit[2]),
    .link_side_credit(link_side_credit[2]),
    .link_icon_request(link_icon_request[2]),
    .link_icon_layer(link_icon_layer[2]),
    .link_icon_row(link_icon_row[2]),
    .link_blank(link_blank[2]),
    .link_blank_epoch(link_blank_epoch[2]),
    .channel_run(channel_run[2]),
    .channel_stopped(channel_stopped[2]),
    .fault_crc(partition_fault_crc[2]),
    .fault_region(partition_fault_region[2]),
    .fault_underflow(partition_fault_underflow[2]),
    .ring_in_data(ring_data[2]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_sop(ring_sop[2]),
    .ring_out_data(ring_data[3]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_sop(ring_sop[3]),
    .ring_station(3'd3),
    .ring_config_open(config_open[2]),
    .lane_pixel(lane_pixel[2]),
    .lane_de(lane_de[2]),
    .lane_hs(lane_hs[2]),
    .lane_vs(lane_vs[2]),
    .fwd_clk(fwd_clk[2]),
    .scan_en(scan_en),
    .scan_in({ring_scan_in[2], scan_in[7], scan_in[2]}),
    .scan_out(partition_scan_out[2])
  );

  scmp_channel u_channel3 (
    .core_clk(channel_clock[3]),
    .core_rst_n(partition_core_reset_n[3]),
    .pix_clk(pixel_clock[3]),
    .pix_rst_n(partition_pix_reset_n[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .link_bg_valid(link_bg_valid[3]),
    .link_bg_data(link_bg_data[3]),
    .link_bg_sof(link_bg_sof[3]),
    .link_bg_epoch(link_bg_epoch[3]),
    .link_side_valid(link_side_valid[3]),
    .link_side_kind(link_side_kind[3]),
    .link_side_data(link_side_data[3]),
    .link_bg_credit(link_bg_credit[3]),
    .link_side_credit(link_side_credit[3]),
    .link_icon_request(link_icon_request[3]),
    .link_icon_layer(link_icon_layer[3]),
    .link_icon_row(link_icon_row[3]),
    .link_blank(link_blank[3]),
    .link_blank_epoch(link_blank_epoch[3]),
    .channel_run(channel_run[3]),
    .channel_stopped(channel_stopped[3]),
    .fault_crc(partition_fault_crc[3]),
    .fault_region(partition_fault_region[3]),
    .fault_underflow(partition_fault_underflow[3]),
    .ring_in_data(ring_data[3]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_sop(ring_sop[3]),
    .ring_out_data(ring_data[4]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_sop(ring_sop[4]),
    .ring_station(3'd4),
    .ring_config_open(config_open[3]),
    .lane_pixel(lane_pixel[3]),
    .lane_de(lane_de[3]),
    .lane_hs(lane_hs[3]),
    .lane_vs(lane_vs[3]),
    .fwd_clk(fwd_clk[3]),
    .scan_en(scan_en),
    .scan_in({ring_scan_in[3], scan_in[8], scan_in[3]}),
    .scan_out(partition_scan_out[3])
  );

  assign ring_out_data = ring_data[4];
  assign ring_out_valid = ring_valid[4];
  assign ring_out_sop = ring_sop[4];

  // lanes
  assign lane0_pixel = lane_pixel[0];
  assign lane0_de = lane_de[0];
  assign lane0_hs = lane_hs[0];
  assign lane0_vs = lane_vs[0];
  assign fwd_clk0 = fwd_clk[0];
  assign lane1_pixel = lane_pixel[1];
  assign lane1_de = lane_de[1];
  assign lane1_hs = lane_hs[1];
  assign lane1_vs = lane_vs[1];
  assign fwd_clk1 = fwd_clk[1];
  assign lane2_pixel = lane_pixel[2];
  assign lane2_de = lane_de[2];
  assign lane2_hs = lane_hs[2];
  assign lane2_vs = lane_vs[2];
  assign fwd_clk2 = fwd_clk[2];
  assign lane3_pixel = lane_pixel[3];
  assign lane3_de = lane_de[3];
  assign lane3_hs = lane_hs[3];
  assign lane3_vs = lane_vs[3];
  assign fwd_clk3 = fwd_clk[3];

  // scan chains
  // Chain 4 holds only the top's shared flops, which the flow stitches.
  assign scan_out[3:0] = {
    partition_scan_out[3][0],
    partition_scan_out[2][0],
    partition_scan_out[1][0],
    partition_scan_out[0][0]
  };
  assign scan_out[4] = scan_in[4];
  assign scan_out[8:5] = {
    partition_scan_out[3][1],
    partition_scan_out[2][1],
    partition_scan_out[1][1],
    partition_scan_out[0][1]
  };
  assign scan_out[9] = partition_scan_out[3][2];

endmodule
