// Icon store of one channel: the SRAM, loaded from the ring station and read for
// the partition's icon rows. A load is a four-phase handshake of synchronized
// levels. Its request is synchronized on the ungated leaf and opens the channel's
// gate until the acknowledgement has returned to 0. The load path is outside the
// channel reset.
module scmp_icon_store (
  input  logic        clock,
  input  logic        clock_ungated,
  input  logic        core_reset_n,

  // load from the ring station
  input  logic        load_request,
  input  logic [7:0]  load_address,
  input  logic [63:0] load_data,
  output logic        load_ack,
  output logic        clock_request,

  // reads for the link
  output logic        read_ready,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  logic request_core;
  logic load_write;

  scmp_sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clock(clock_ungated),
    .reset_n(core_reset_n),
    .data_in(load_request),
    .data_out(request_core)
  );

  assign clock_request = request_core | load_ack;

  // Address and data are ring registers that the station holds while the
  // request is set, so they are static here.
  assign load_write = request_core & ~load_ack;

  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      load_ack <= 1'b0;
    end else begin
      load_ack <= request_core;
    end
  end

  assign read_ready = ~load_write;

  scmp_sram_icon u_sram (
    .clock(clock),
    .chip_enable(load_write | read_enable),
    .write_enable(load_write),
    .address(load_write ? load_address : read_address),
    .write_data(load_data),
    .read_data(read_data)
  );

endmodule
