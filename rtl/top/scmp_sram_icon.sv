// Icon store SRAM, 256 words of 64 bits
module scmp_sram_icon (
  input  logic        clock,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        read_last;
  logic [63:0] macro_data;
  logic [63:0] held_data;

  fakeram_256x64 u_macro (
    .clk(clock),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(macro_data)
  );

  // The macro drives X on its output when not enabled, so the word of the
  // last read is held here until the next read.
  always_ff @(posedge clock) begin
    read_last <= chip_enable & ~write_enable;
  end

  always_ff @(posedge clock) begin
    if (read_last) begin
      held_data <= macro_data;
    end
  end

  assign read_data = read_last ? macro_data : held_data;

endmodule
