// Pixel FIFO from the core clock to the pixel clock
// Entries hold two pixels, a frame-start marker and the blanking epoch that
// goes with the marker. The core side keeps a count of free pixel places that
// covers the groups still in the blend pipeline, so a group is started only
// when its place is reserved, and the FIFO never fills. Either side's reset
// empties both sides through a request/echo handshake, and the core side stays
// in reset DRAIN cycles longer so that no group of the old stream is still in
// flight.
//
// 16 entries: the core side refills at two pixels a core cycle, more than
// four times the display's rate, and the credit loop (two-stage Gray
// synchronizers both ways and the blend pipeline) takes about 26 core cycles,
// or 7 pixel cycles, so 16 entries keep the FIFO more than half full.
module scmp_pixel_fifo
  import scmp_pkg::*;
#(
  parameter int LANES = BLEND_LANES,
  parameter int DEPTH = 16,
  parameter int DRAIN = 16
) (
  input  logic                core_clock,
  input  logic                core_reset_n,
  input  logic                reserve,
  output logic                space_available,
  input  logic                group_valid,
  input  logic                group_marker,
  input  logic                group_odd,
  input  logic                group_epoch,
  input  logic [30*LANES-1:0] group_pixels,
  output logic                write_reset,

  input  logic                pixel_clock,
  input  logic                pixel_reset_n,
  output logic                read_reset,
  output logic                head_valid,
  output logic [61:0]         head_data,
  input  logic                pop
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;
  localparam int FREE_WIDTH = $clog2(2 * DEPTH + 1) + 1;
  localparam int DRAIN_WIDTH = $clog2(DRAIN + 1);

  function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] to_binary(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] binary;
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int index = POINTER_WIDTH - 2; index >= 0; index--) begin
      binary[index] = binary[index+1] ^ gray[index];
    end
    return binary;
  endfunction

  logic [61:0] entries [DEPTH];

  // core side: reset handshake
  logic                   request;
  logic                   echo_synced;
  logic [DRAIN_WIDTH-1:0] drain_count;

  scmp_sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_echo_sync (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .data_in(read_reset),
    .data_out(echo_synced)
  );

  // The echo synchronizer resets to 0, so the request waits for a real echo
  // and the pixel side has seen it before it is withdrawn.
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      request <= 1'b1;
      drain_count <= DRAIN_WIDTH'(DRAIN);
      write_reset <= 1'b1;
    end else begin
      if (echo_synced) begin
        request <= 1'b0;
      end
      if (request || echo_synced) begin
        drain_count <= DRAIN_WIDTH'(DRAIN);
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
      end
      write_reset <= request | echo_synced | (drain_count != '0);
    end
  end

  // core side: pair packing
  logic        write_valid;
  logic [61:0] write_data;

  if (LANES == 1) begin : g_pack_one
    logic [29:0] even_pixel;
    logic        even_marker;
    logic        even_epoch;

    always_ff @(posedge core_clock) begin
      if (group_valid && !group_odd) begin
        even_pixel <= group_pixels;
        even_marker <= group_marker;
        even_epoch <= group_epoch;
      end
    end

    assign write_valid = group_valid & group_odd;
    assign write_data = {even_epoch, even_marker, group_pixels, even_pixel};
  end else if (LANES == 2) begin : g_pack_two
    assign write_valid = group_valid;
    assign write_data = {group_epoch, group_marker, group_pixels};
  end else begin : g_pack_four
    // groups come at most every other cycle, see scmp_tile_crc
    logic        upper_valid;
    logic [59:0] upper_pixels;

    always_ff @(posedge core_clock) begin
      if (!core_reset_n) begin
        upper_valid <= 1'b0;
      end else begin
        upper_valid <= group_valid;
      end
    end

    always_ff @(posedge core_clock) begin
      if (group_valid) begin
        upper_pixels <= group_pixels[119:60];
      end
    end

    assign write_valid = group_valid | upper_valid;
    assign write_data = upper_valid ? {2'b00, upper_pixels} : {group_epoch, group_marker, group_pixels[59:0]};
  end

  // core side: write pointer
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_gray;

  always_ff @(posedge core_clock) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  always_ff @(posedge core_clock) begin
    if (write_valid && !write_reset) begin
      entries[write_pointer[INDEX_WIDTH-1:0]] <= write_data;
    end
  end

  // core side: free places
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic [POINTER_WIDTH-1:0] read_pointer_seen;
  logic [POINTER_WIDTH-1:0] read_pointer_previous;
  logic [POINTER_WIDTH-1:0] freed;
  logic [FREE_WIDTH-1:0]    free_pixels;

  always_ff @(posedge core_clock) begin
    if (write_reset) begin
      read_pointer_seen <= '0;
      read_pointer_previous <= '0;
      freed <= '0;
      free_pixels <= FREE_WIDTH'(2 * DEPTH);
    end else begin
      read_pointer_seen <= to_binary(read_gray_synced);
      read_pointer_previous <= read_pointer_seen;
      freed <= read_pointer_seen - read_pointer_previous;
      free_pixels <= free_pixels - (reserve ? FREE_WIDTH'(LANES) : '0) + {freed, 1'b0};
    end
  end

  assign space_available = !write_reset & (free_pixels >= FREE_WIDTH'(LANES));

  // pixel side: reset handshake
  logic request_synced;

  scmp_sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clock(pixel_clock),
    .reset_n(pixel_reset_n),
    .data_in(request),
    .data_out(request_synced)
  );

  always_ff @(posedge pixel_clock) begin
    if (!pixel_reset_n) begin
      read_reset <= 1'b1;
    end else begin
      read_reset <= request_synced;
    end
  end

  // pointer synchronizers
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_gray;

  scmp_sync_gray #(
    .WIDTH(POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clock(pixel_clock),
    .reset_n(pixel_reset_n),
    .data_in(write_gray),
    .data_out(write_gray_synced)
  );

  scmp_sync_gray #(
    .WIDTH(POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .data_in(read_gray),
    .data_out(read_gray_synced)
  );

  // pixel side: read pointer
  assign head_valid = !read_reset & (read_gray != write_gray_synced);
  assign head_data = entries[read_pointer[INDEX_WIDTH-1:0]];

  always_ff @(posedge pixel_clock) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop && head_valid) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
    end
  end

endmodule
