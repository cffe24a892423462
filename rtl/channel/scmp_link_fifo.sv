// Register FIFO behind a credit-controlled link input
module scmp_link_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] entry_flags;
  logic [INDEX_WIDTH:0] count;
  logic take;

  // The top bit steers the consumer's pop decision. It is read through a
  // one-hot copy of the read index, because the wide head multiplexer puts
  // hundreds of loads on read_index.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_flag
    assign entry_flags[entry] = entries[entry][WIDTH-1];
  end

  assign head_valid = count != '0;
  assign head_data[WIDTH-2:0] = entries[read_index][WIDTH-2:0];
  assign head_data[WIDTH-1] = |(read_select & entry_flags);
  assign take = pop & head_valid;

  // The sender holds exactly DEPTH credits, so a write never meets a full FIFO.
  always_ff @(posedge clock) begin
    if (write_valid) begin
      entries[write_index] <= write_data;
    end
  end

  // pointers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (write_valid) begin
        write_index <= write_index + 1'b1;
      end
      if (take) begin
        read_index <= read_index + 1'b1;
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + (INDEX_WIDTH+1)'(write_valid) - (INDEX_WIDTH+1)'(take);
    end
  end

endmodule
