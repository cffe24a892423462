// Multi-bit value into another clock domain by request/acknowledge toggles
// The source copies its value into a holding register only while no
// transfer is open, so the holding register is stable whenever the
// destination samples it after seeing the request toggle.
module scmp_sync_bus #(
  parameter int WIDTH = 32
) (
  input  logic             source_clock,
  input  logic             source_reset_n,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_busy,

  input  logic             destination_clock,
  input  logic             destination_reset_n,
  output logic [WIDTH-1:0] destination_data
);

  logic [WIDTH-1:0] held;
  logic             request;
  logic             acknowledge;
  logic             request_synced;
  logic             acknowledge_synced;

  // source
  always_ff @(posedge source_clock) begin
    if (!source_reset_n) begin
      held <= '0;
      request <= 1'b0;
    end else if (request == acknowledge_synced && source_data != held) begin
      held <= source_data;
      request <= !request;
    end
  end

  // a value not yet taken by the destination
  assign source_busy = (request != acknowledge_synced) | (source_data != held);

  scmp_sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clock(source_clock),
    .reset_n(source_reset_n),
    .data_in(acknowledge),
    .data_out(acknowledge_synced)
  );

  // destination
  scmp_sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clock(destination_clock),
    .reset_n(destination_reset_n),
    .data_in(request),
    .data_out(request_synced)
  );

  always_ff @(posedge destination_clock) begin
    if (!destination_reset_n) begin
      acknowledge <= 1'b0;
      destination_data <= '0;
    end else if (request_synced != acknowledge) begin
      acknowledge <= request_synced;
      destination_data <= held;
    end
  end

endmodule
