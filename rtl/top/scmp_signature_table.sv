// Signature table of one channel: eight tile CRCs a word, half a table per
// frame buffer (word = buffer x 128 + tile / 8). The SRAM has no write mask,
// so a CRC is stored by reading its word and writing it back merged in the
// next cycle. A store goes ahead of the reference reads, which wait.
module scmp_signature_table (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        channel_reset,

  // CRC store from the write-back
  input  logic        store_valid,
  output logic        store_ready,
  input  logic        store_buffer,
  input  logic [9:0]  store_tile,
  input  logic        store_last,
  input  logic [31:0] store_crc,
  output logic        store_done_last,
  output logic        store_busy,

  // reference reads for the partition
  input  logic        reference_request_valid,
  output logic        reference_request_ready,
  input  logic        reference_request_buffer,
  input  logic [9:0]  reference_request_tile,
  output logic        reference_response_valid,
  output logic [31:0] reference_response_crc
);

  logic         pending;
  logic         pending_buffer;
  logic [9:0]   pending_tile;
  logic         pending_last;
  logic [31:0]  pending_crc;
  logic         write_phase;
  logic         store_accept;
  logic         store_done;

  logic         read_accept;
  logic         read_phase;
  logic [2:0]   read_slot;

  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [255:0] write_data;
  logic [255:0] read_data;

  // store request, held until its read-modify-write starts
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pending <= 1'b0;
      write_phase <= 1'b0;
      store_done <= 1'b0;
      store_done_last <= 1'b0;
    end else begin
      if (store_accept) begin
        pending <= 1'b1;
      end else if (pending & ~write_phase) begin
        pending <= 1'b0;
      end
      write_phase <= pending & ~write_phase;
      store_done <= write_phase;
      store_done_last <= write_phase & pending_last;
    end
  end

  // one store at a time, the next one waits in the write-back
  assign store_ready = ~pending & ~write_phase;
  assign store_accept = store_valid & store_ready;

  always_ff @(posedge clock) begin
    if (store_accept) begin
      pending_buffer <= store_buffer;
      pending_tile <= store_tile;
      pending_last <= store_last;
      pending_crc <= store_crc;
    end
  end

  assign store_busy = store_valid | pending | write_phase | store_done;

  // A store is latched in the cycle it arrives and uses the port in the two
  // cycles after, so a reference read waits at most two cycles.
  assign reference_request_ready = ~pending & ~write_phase;
  assign read_accept = reference_request_valid & reference_request_ready;

  // SRAM port
  always_comb begin
    chip_enable = pending | write_phase | read_accept;
    write_enable = write_phase;
    if (pending | write_phase) begin
      address = {pending_buffer, pending_tile[9:3]};
    end else begin
      address = {reference_request_buffer, reference_request_tile[9:3]};
    end
    // Yosys writes a variable part-select here as a negative-base select, which Verilator misreads
    write_data = read_data;
    for (int slot = 0; slot < 8; slot++) begin
      if (pending_tile[2:0] == 3'(slot)) begin
        write_data[32 * slot +: 32] = pending_crc;
      end
    end
  end

  scmp_sram_signature u_sram (
    .clock(clock),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  // reference response, one cycle after the SRAM read
  always_ff @(posedge clock) begin
    if (!reset_n || channel_reset) begin
      read_phase <= 1'b0;
      reference_response_valid <= 1'b0;
    end else begin
      read_phase <= read_accept;
      reference_response_valid <= read_phase;
    end
  end

  always_ff @(posedge clock) begin
    if (read_accept) begin
      read_slot <= reference_request_tile[2:0];
    end
    for (int slot = 0; slot < 8; slot++) begin
      if (read_phase && read_slot == 3'(slot)) begin
        reference_response_crc <= read_data[32 * slot +: 32];
      end
    end
  end

endmodule
