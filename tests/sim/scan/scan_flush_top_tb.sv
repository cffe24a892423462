`timescale 1ns / 1ps
// Shift through the top's chains, every clock at 10 ns
module scan_flush_top_tb;

  localparam int CHAINS = 10;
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
  scmp_top u_dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .pix_clk0(clock),
    .pix_clk1(clock),
    .pix_clk2(clock),
    .pix_clk3(clock),
    .pix_rst_n0(1'b1),
    .pix_rst_n1(1'b1),
    .pix_rst_n2(1'b1),
    .pix_rst_n3(1'b1),
    .ring_clk(clock),
    .ring_rst_n(1'b1),
    .cmp_valid(1'b0),
    .cmp_ready(),
    .cmp_data('0),
    .cmp_channel(2'd0),
    .cmp_sof(1'b0),
    .cmp_last(1'b0),
    .axi_awvalid(),
    .axi_awready(1'b0),
    .axi_awid(),
    .axi_awaddr(),
    .axi_awlen(),
    .axi_awsize(),
    .axi_awburst(),
    .axi_wvalid(),
    .axi_wready(1'b0),
    .axi_wdata(),
    .axi_wstrb(),
    .axi_wlast(),
    .axi_bvalid(1'b0),
    .axi_bready(),
    .axi_bid(4'd0),
    .axi_bresp(2'd0),
    .axi_arvalid(),
    .axi_arready(1'b0),
    .axi_arid(),
    .axi_araddr(),
    .axi_arlen(),
    .axi_arsize(),
    .axi_arburst(),
    .axi_rvalid(1'b0),
    .axi_rready(),
    .axi_rid(4'd0),
    .axi_rdata('0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .lane0_pixel(),
    .lane0_de(),
    .lane0_hs(),
    .lane0_vs(),
    .fwd_clk0(),
    .lane1_pixel(),
    .lane1_de(),
    .lane1_hs(),
    .lane1_vs(),
    .fwd_clk1(),
    .lane2_pixel(),
    .lane2_de(),
    .lane2_hs(),
    .lane2_vs(),
    .fwd_clk2(),
    .lane3_pixel(),
    .lane3_de(),
    .lane3_hs(),
    .lane3_vs(),
    .fwd_clk3(),
    .fault_crc(),
    .fault_region(),
    .fault_underflow(),
    .fault_memory(),
    .fault_stream(),
    .ring_in_data('0),
    .ring_in_valid(1'b0),
    .ring_in_sop(1'b0),
    .ring_out_data(),
    .ring_out_valid(),
    .ring_out_sop(),
    .ring_ready(),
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
