// Prefetch buffer of one channel: 256 background words in raster order, written
// by the re-fetch and read by the link sender. A write is never refused, so it
// takes the SRAM port and a read waits for a cycle without a write. The first
// word of every frame is marked in a small queue beside the SRAM. A blanking
// take empties the buffer, so that the new frame's first word comes next.
module scmp_prefetch_buffer (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         flush,

  // re-fetch side
  input  logic         write_valid,
  input  logic [255:0] write_data,
  input  logic         write_first,
  input  logic         write_buffer,
  output logic [8:0]   free_words,

  // link side
  output logic         read_available,
  output logic         read_ready,
  output logic         read_first,
  output logic         read_first_buffer,
  input  logic         read_enable,
  output logic [255:0] read_data
);

  localparam int FIRST_DEPTH = 2;

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] free_next;
  logic       not_empty;

  logic [7:0] first_address [FIRST_DEPTH];
  logic       first_buffer [FIRST_DEPTH];
  logic [FIRST_DEPTH-1:0] first_valid;
  logic       first_head;
  logic       first_tail;
  logic       first_push;
  logic       first_pop;

  // SRAM port
  scmp_sram_prefetch u_sram (
    .clock(clock),
    .chip_enable(write_valid | read_enable),
    .write_enable(write_valid),
    .address(write_valid ? write_pointer : read_pointer),
    .write_data(write_data),
    .read_data(read_data)
  );

  assign read_available = not_empty;
  assign read_ready = not_empty & ~write_valid;

  // pointers and fill
  // No read of the old frame is outstanding at a take, so a word written in
  // the flush cycle is its last one and is dropped with the rest.
  assign free_next = free_words - 9'(write_valid) + 9'(read_enable);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      not_empty <= 1'b0;
      free_words <= 9'd256;
    end else if (flush) begin
      write_pointer <= write_pointer + 8'(write_valid);
      read_pointer <= write_pointer + 8'(write_valid);
      not_empty <= 1'b0;
      free_words <= 9'd256;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 8'd1;
      end
      not_empty <= (free_next != 9'd256);
      free_words <= free_next;
    end
  end

  // frame starts
  // Only two frame starts can be in the buffer, since the re-fetch starts one
  // frame per blanking; a third is dropped rather than overwrite the head.
  assign first_push = write_valid & write_first & ~first_valid[first_tail];
  assign first_pop = read_enable & read_first;
  assign read_first = first_valid[first_head] & (first_address[first_head] == read_pointer);
  assign read_first_buffer = first_buffer[first_head];

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      first_valid <= '0;
      first_head <= 1'b0;
      first_tail <= 1'b0;
    end else begin
      if (first_push) begin
        first_valid[first_tail] <= 1'b1;
        first_tail <= ~first_tail;
      end
      if (first_pop) begin
        first_valid[first_head] <= 1'b0;
        first_head <= ~first_head;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (first_push) begin
      first_address[first_tail] <= write_pointer;
      first_buffer[first_tail] <= write_buffer;
    end
  end

endmodule
