`timescale 1ns / 1ps
// Shift through the partition's chains, every clock at 10 ns
module scan_flush_channel_tb;

  localparam int CHAINS = 3;
  localparam int MAX_CYCLES = 1 << 16;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int                cycles;
  int                samples;
  string             pattern_file;
  string             sample_file;

  // Resets stay released and every data input low, since shift ignores them.
  scmp_channel u_dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .pix_clk(clock),
    .pix_rst_n(1'b1),
    .ring_clk(clock),
    .ring_rst_n(1'b1),
    .link_bg_valid(1'b0),
    .link_bg_data('0),
    .link_bg_sof(1'b0),
    .link_bg_epoch(1'b0),
    .link_side_valid(1'b0),
    .link_side_kind(1'b0),
    .link_side_data('0),
    .link_bg_credit(),
    .link_side_credit(),
    .link_icon_request(),
    .link_icon_layer(),
    .link_icon_row(),
    .link_blank(),
    .link_blank_epoch(),
    .channel_run(1'b0),
    .channel_stopped(),
    .fault_crc(),
    .fault_region(),
    .fault_underflow(),
    .ring_in_data('0),
    .ring_in_valid(1'b0),
    .ring_in_sop(1'b0),
    .ring_out_data(),
    .ring_out_valid(),
    .ring_out_sop(),
    .ring_station(3'd1),
    .ring_config_open(1'b0),
    .lane_pixel(),
    .lane_de(),
    .lane_hs(),
    .lane_vs(),
    .fwd_clk(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Each cycle: new scan_in, sample scan_out 1 ns before the rising edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("patterns=%s", pattern_file) ||
        !$value$plusargs("samples=%s", sample_file)) begin
      $fatal(1, "usage: +cycles=N +patterns=FILE +samples=FILE");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "%0d cycles exceed the pattern memory", cycles);
    end
    $readmemb(pattern_file, pattern);
    samples = $fopen(sample_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #4;
      $fdisplay(samples, "%b", scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fdisplay(samples, "done");
    $fclose(samples);
    $finish;
  end

endmodule
