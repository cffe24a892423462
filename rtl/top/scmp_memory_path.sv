// Memory path of the top on the shared core clock: stream intake and tile
// CRC, AXI writer, the four buffer managers and signature tables, and the
// re-fetch into the prefetch buffers.
module scmp_memory_path (
  input  logic                clk_shared,
  input  logic                reset_n,

  // compositor stream
  input  logic                cmp_valid,
  output logic                cmp_ready,
  input  logic [255:0]        cmp_data,
  input  logic [1:0]          cmp_channel,
  input  logic                cmp_sof,
  input  logic                cmp_last,

  // AXI write
  output logic                axi_awvalid,
  input  logic                axi_awready,
  output logic [3:0]          axi_awid,
  output logic [39:0]         axi_awaddr,
  output logic [7:0]          axi_awlen,
  output logic [2:0]          axi_awsize,
  output logic [1:0]          axi_awburst,
  output logic                axi_wvalid,
  input  logic                axi_wready,
  output logic [255:0]        axi_wdata,
  output logic [31:0]         axi_wstrb,
  output logic                axi_wlast,
  input  logic                axi_bvalid,
  output logic                axi_bready,
  input  logic [3:0]          axi_bid,
  input  logic [1:0]          axi_bresp,

  // AXI read
  output logic                axi_arvalid,
  input  logic                axi_arready,
  output logic [3:0]          axi_arid,
  output logic [39:0]         axi_araddr,
  output logic [7:0]          axi_arlen,
  output logic [2:0]          axi_arsize,
  output logic [1:0]          axi_arburst,
  input  logic                axi_rvalid,
  output logic                axi_rready,
  input  logic [3:0]          axi_rid,
  input  logic [255:0]        axi_rdata,
  input  logic [1:0]          axi_rresp,
  input  logic                axi_rlast,

  // channel control and configuration
  input  logic [3:0]          channel_active,
  input  logic [3:0]          channel_drain,
  output logic [3:0]          channel_idle,
  input  logic [3:0]          channel_reset,
  input  logic [3:0]          blank_take,
  input  logic [3:0][4:0]     frame_tiles,
  input  logic [3:0][11:0]    frame_lines,
  input  logic [3:0][39:12]   base0,
  input  logic [3:0][39:12]   base1,

  // prefetch buffers
  output logic [3:0]          prefetch_write_valid,
  output logic [3:0][255:0]   prefetch_write_data,
  output logic [3:0]          prefetch_write_first,
  output logic [3:0]          prefetch_write_buffer,
  input  logic [3:0][8:0]     prefetch_free,

  // blanking takes towards the link senders
  output logic [3:0]          read_start,
  output logic [3:0]          read_hold,
  input  logic [3:0]          segment_open,

  // reference CRCs
  input  logic [3:0]          reference_request_valid,
  output logic [3:0]          reference_request_ready,
  input  logic [3:0]          reference_request_buffer,
  input  logic [3:0][9:0]     reference_request_tile,
  output logic [3:0]          reference_response_valid,
  output logic [3:0][31:0]    reference_response_crc,

  // status
  output logic [3:0]          fault_memory,
  output logic [3:0]          fault_stream,
  output logic [3:0][15:0]    ecc_count,
  output logic [3:0][15:0]    buffer_status,
  output logic                shared_idle
);

  // intake to buffer managers and tables
  logic [3:0]   frame_start;
  logic [3:0]   frame_start_done;
  logic [3:0]   frame_start_granted;
  logic [3:0]   frame_start_buffer;
  logic [3:0]   frame_end;
  logic         frame_end_buffer;
  logic [3:0]   burst_counted;
  logic [3:0]   store_valid;
  logic [3:0]   store_ready;
  logic         store_buffer;
  logic [9:0]   store_tile;
  logic         store_last;
  logic [31:0]  store_crc;
  logic [3:0]   store_busy;
  logic [3:0]   store_done_last;
  logic [3:0]   tile_open;

  // intake to writer
  logic         beat_valid;
  logic         beat_taken;
  logic [255:0] beat_data;
  logic         beat_pad;
  logic [3:0]   beat_index;
  logic [5:0]   beat_line;
  logic [1:0]   beat_channel;
  logic [39:12] beat_tile_address;

  // writer and re-fetch to buffer managers
  logic [3:0]   write_response;
  logic [3:0]   write_error;
  logic         writer_idle;
  logic [3:0]   write_outstanding;
  logic [3:0]   read_buffer;
  logic [3:0]   read_outstanding;
  logic [3:0]   take_wait;
  logic [3:0]   read_error;
  logic         refetch_idle;
  logic [255:0] corrected_data;
  logic         corrected_first;
  logic         corrected_buffer;

  scmp_stream_intake u_intake (
    .clock(clk_shared),
    .reset_n(reset_n),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready),
    .cmp_data(cmp_data),
    .cmp_channel(cmp_channel),
    .cmp_sof(cmp_sof),
    .cmp_last(cmp_last),
    .channel_active(channel_active),
    .channel_drain(channel_drain),
    .channel_reset(channel_reset),
    .frame_tiles(frame_tiles),
    .frame_lines(frame_lines),
    .base0(base0),
    .base1(base1),
    .frame_start(frame_start),
    .frame_start_done(frame_start_done),
    .frame_start_granted(frame_start_granted),
    .frame_start_buffer(frame_start_buffer),
    .frame_end(frame_end),
    .frame_end_buffer(frame_end_buffer),
    .burst_counted(burst_counted),
    .store_valid(store_valid),
    .store_ready(store_ready),
    .store_buffer(store_buffer),
    .store_tile(store_tile),
    .store_last(store_last),
    .store_crc(store_crc),
    .beat_valid(beat_valid),
    .beat_taken(beat_taken),
    .beat_data(beat_data),
    .beat_pad(beat_pad),
    .beat_index(beat_index),
    .beat_line(beat_line),
    .beat_channel(beat_channel),
    .beat_tile_address(beat_tile_address),
    .tile_open(tile_open),
    .fault_stream(fault_stream)
  );

  scmp_axi_writer u_writer (
    .clock(clk_shared),
    .reset_n(reset_n),
    .beat_valid(beat_valid),
    .beat_taken(beat_taken),
    .beat_data(beat_data),
    .beat_pad(beat_pad),
    .beat_index(beat_index),
    .beat_line(beat_line),
    .beat_channel(beat_channel),
    .beat_tile_address(beat_tile_address),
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
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .write_response(write_response),
    .write_error(write_error),
    .writer_idle(writer_idle)
  );

  // The take also waits for the link sender to finish the segment it has
  // begun, because the take empties the prefetch buffer and a tile whose
  // reference CRC is already sent must reach the partition whole.
  assign take_wait = read_outstanding | segment_open;

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    scmp_buffer_manager u_buffer_manager (
      .clock(clk_shared),
      .reset_n(reset_n),
      .channel_reset(channel_reset[channel]),
      .frame_start(frame_start[channel]),
      .frame_start_done(frame_start_done[channel]),
      .frame_start_granted(frame_start_granted[channel]),
      .frame_start_buffer(frame_start_buffer[channel]),
      .frame_end(frame_end[channel]),
      .frame_end_buffer(frame_end_buffer),
      .burst_counted(burst_counted[channel]),
      .write_response(write_response[channel]),
      .write_error(write_error[channel]),
      .store_done_last(store_done_last[channel]),
      .blank_take(blank_take[channel]),
      .read_outstanding(take_wait[channel]),
      .read_error(read_error[channel]),
      .read_hold(read_hold[channel]),
      .read_start(read_start[channel]),
      .read_buffer(read_buffer[channel]),
      .write_outstanding(write_outstanding[channel]),
      .fault_memory(fault_memory[channel]),
      .buffer_status(buffer_status[channel])
    );

    scmp_signature_table u_signature_table (
      .clock(clk_shared),
      .reset_n(reset_n),
      .channel_reset(channel_reset[channel]),
      .store_valid(store_valid[channel]),
      .store_ready(store_ready[channel]),
      .store_buffer(store_buffer),
      .store_tile(store_tile),
      .store_last(store_last),
      .store_crc(store_crc),
      .store_done_last(store_done_last[channel]),
      .store_busy(store_busy[channel]),
      .reference_request_valid(reference_request_valid[channel]),
      .reference_request_ready(reference_request_ready[channel]),
      .reference_request_buffer(reference_request_buffer[channel]),
      .reference_request_tile(reference_request_tile[channel]),
      .reference_response_valid(reference_response_valid[channel]),
      .reference_response_crc(reference_response_crc[channel])
    );

    assign prefetch_write_data[channel] = corrected_data;
    assign prefetch_write_first[channel] = corrected_first;
    assign prefetch_write_buffer[channel] = corrected_buffer;
  end

  scmp_refetch u_refetch (
    .clock(clk_shared),
    .reset_n(reset_n),
    .channel_reset(channel_reset),
    .channel_active(channel_active),
    .channel_drain(channel_drain),
    .frame_tiles(frame_tiles),
    .frame_lines(frame_lines),
    .base0(base0),
    .base1(base1),
    .read_start(read_start),
    .read_buffer(read_buffer),
    .read_hold(read_hold),
    .read_outstanding(read_outstanding),
    .prefetch_free(prefetch_free),
    .prefetch_write_valid(prefetch_write_valid),
    .prefetch_write_data(corrected_data),
    .prefetch_write_first(corrected_first),
    .prefetch_write_buffer(corrected_buffer),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .read_error(read_error),
    .ecc_count(ecc_count),
    .refetch_idle(refetch_idle)
  );

  // Idle flags for the channel and clock control. Discarded tiles do not
  // count, so the shared gate can close while the stream still runs.
  always_ff @(posedge clk_shared) begin
    if (!reset_n) begin
      channel_idle <= 4'h0;
      shared_idle <= 1'b0;
    end else begin
      channel_idle <= ~tile_open & ~write_outstanding & ~store_busy & ~read_outstanding;
      shared_idle <= writer_idle & refetch_idle & ~(|tile_open) & ~(|write_outstanding)
                     & ~(|store_busy);
    end
  end

endmodule
