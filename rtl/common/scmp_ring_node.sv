// Register ring station: packet engine shared by every station
// Every byte passes through one register stage. A station that matches the
// header reads or writes one 32-bit register of its own register file, which
// lives outside this module, and reports the outcome in the status byte.
module scmp_ring_node (
  // Ring: ring_in_* of this station, ring_out_* towards the next one.
  // Register file: `address` is byte 1 of the packet in progress, from a
  // flop, valid from the cycle after byte 1 passes until the next packet's
  // byte 1. The register file drives read_data, address_known and
  // write_allowed from `address` and its own flops only. The node samples
  // read_data and address_known with byte 2 (one consistent 32-bit snapshot)
  // and write_allowed with byte 5. An unknown address reads as 0.
  // write_valid is a one-cycle pulse after byte 5 of a write that matched,
  // is known and is allowed; address and write_data are stable with it. A
  // read-only register should report write_allowed = 1 and ignore the pulse.
  input  logic        clock,
  input  logic        reset_n,
  input  logic [2:0]  station,

  input  logic [7:0]  in_data,
  input  logic        in_valid,
  input  logic        in_sop,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        out_sop,

  output logic [7:0]  address,
  input  logic [31:0] read_data,
  input  logic        address_known,
  input  logic        write_allowed,
  output logic        write_valid,
  output logic [31:0] write_data
);

  logic       accepting;
  logic       in_packet;
  logic [2:0] byte_index;
  logic       matched;
  logic       is_write;
  logic       unknown;
  logic       refused;
  logic [23:0] read_hold;
  logic [23:0] write_collect;

  logic       start;
  logic       follow;
  logic       last_byte;
  logic       read_match;
  logic       write_match;
  logic [31:0] read_sample;
  logic [7:0] forward_data;

  assign start = in_valid & in_sop & accepting;
  assign follow = in_valid & !in_sop & in_packet;
  assign last_byte = byte_index == 3'd6;
  assign read_match = matched & !is_write;
  assign write_match = matched & is_write;
  assign read_sample = address_known ? read_data : 32'h0;

  // byte substitution
  always_comb begin
    forward_data = in_data;
    if (read_match) begin
      case (byte_index)
        3'd2: forward_data = read_sample[7:0];
        3'd3: forward_data = read_hold[7:0];
        3'd4: forward_data = read_hold[15:8];
        3'd5: forward_data = read_hold[23:16];
        default: forward_data = in_data;
      endcase
    end
    if (matched && last_byte) begin
      forward_data = in_data | {5'b0, unknown, refused, 1'b1};
    end
  end

  // A byte on the first edge out of reset is dropped, because the ring port
  // takes its first transfer one edge later, when ring_ready is 1.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= 1'b1;
    end
  end

  // output stage
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_data <= 8'h00;
    end else begin
      out_valid <= start | follow;
      out_sop <= start;
      out_data <= start ? in_data : forward_data;
    end
  end

  // packet tracking
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      in_packet <= 1'b0;
      byte_index <= 3'd0;
      matched <= 1'b0;
      is_write <= 1'b0;
    end else if (start) begin
      in_packet <= 1'b1;
      byte_index <= 3'd1;
      matched <= in_data[2:0] == station;
      is_write <= in_data[3];
    end else if (follow) begin
      in_packet <= !last_byte;
      byte_index <= byte_index + 3'd1;
    end
  end

  // address and read snapshot
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      address <= 8'h00;
      unknown <= 1'b0;
    end else if (follow) begin
      if (byte_index == 3'd1) begin
        address <= in_data;
      end
      if (byte_index == 3'd2) begin
        unknown <= !address_known;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (follow && byte_index == 3'd2) begin
      read_hold <= read_sample[31:8];
    end
  end

  // write data and strobe
  always_ff @(posedge clock) begin
    if (follow) begin
      case (byte_index)
        3'd2: write_collect[7:0] <= in_data;
        3'd3: write_collect[15:8] <= in_data;
        3'd4: write_collect[23:16] <= in_data;
        default: write_collect <= write_collect;
      endcase
    end
    if (follow && byte_index == 3'd5) begin
      write_data <= {in_data, write_collect};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      refused <= 1'b0;
    end else begin
      write_valid <= follow & (byte_index == 3'd5) & write_match & !unknown & write_allowed;
      if (start) begin
        refused <= 1'b0;
      end else if (follow && byte_index == 3'd5) begin
        refused <= write_match & !unknown & !write_allowed;
      end
    end
  end

endmodule
