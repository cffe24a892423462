// Re-fetch: the read scheduler and the correcting reader
module scmp_refetch (
  input  logic                clock,
  input  logic                reset_n,
  input  logic [3:0]          channel_reset,
  input  logic [3:0]          channel_active,
  input  logic [3:0]          channel_drain,
  input  logic [3:0][4:0]     frame_tiles,
  input  logic [3:0][11:0]    frame_lines,
  input  logic [3:0][39:12]   base0,
  input  logic [3:0][39:12]   base1,

  // frame reads from the buffer managers
  input  logic [3:0]          read_start,
  input  logic [3:0]          read_buffer,
  input  logic [3:0]          read_hold,
  output logic [3:0]          read_outstanding,

  // prefetch buffers
  input  logic [3:0][8:0]     prefetch_free,
  output logic [3:0]          prefetch_write_valid,
  output logic [255:0]        prefetch_write_data,
  output logic                prefetch_write_first,
  output logic                prefetch_write_buffer,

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

  // per channel
  output logic [3:0]          read_error,
  output logic [3:0][15:0]    ecc_count,
  output logic                refetch_idle
);

  logic       tag_push;
  logic [1:0] tag_channel;
  logic       tag_first;
  logic       tag_buffer;
  logic       tag_space;
  logic [3:0] segment_done;
  logic       reader_idle;

  scmp_refetch_scheduler u_scheduler (
    .clock(clock),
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
    .prefetch_written(prefetch_write_valid),
    .segment_done(segment_done),
    .tag_push(tag_push),
    .tag_channel(tag_channel),
    .tag_first(tag_first),
    .tag_buffer(tag_buffer),
    .tag_space(tag_space),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst)
  );

  scmp_refetch_reader u_reader (
    .clock(clock),
    .reset_n(reset_n),
    .channel_reset(channel_reset),
    .tag_push(tag_push),
    .tag_channel(tag_channel),
    .tag_first(tag_first),
    .tag_buffer(tag_buffer),
    .tag_space(tag_space),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .prefetch_write_valid(prefetch_write_valid),
    .prefetch_write_data(prefetch_write_data),
    .prefetch_write_first(prefetch_write_first),
    .prefetch_write_buffer(prefetch_write_buffer),
    .segment_done(segment_done),
    .read_error(read_error),
    .ecc_count(ecc_count),
    .reader_idle(reader_idle)
  );

  assign refetch_idle = reader_idle & ~axi_arvalid & (read_outstanding == 4'h0);

endmodule
