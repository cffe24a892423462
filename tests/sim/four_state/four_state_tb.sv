`timescale 1ps / 1ps
// Four-state run of the top with every channel disabled through and after reset
module four_state_tb;

  localparam time CORE_HALF = 444;
  localparam time PIXEL_HALF = 1684;
  localparam time RING_HALF = 5000;

  // Every reset is asserted from time 0 and released at RESET_END, each domain
  // at its own offset. Outputs are checked every CHECK_STEP from CHECK_FROM on,
  // which leaves every clock ten edges to reset its registers.
  localparam time CHECK_FROM = 100_000;
  localparam time RESET_END = 300_000;
  localparam time RUN_END = 3_000_000;
  localparam time CHECK_STEP = 100;

  logic         core_clk = 1'b0;
  logic [3:0]   pix_clk = 4'b0000;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [3:0]   pix_rst_n = 4'b0000;
  logic         ring_rst_n = 1'b0;

  logic         cmp_ready;
  logic         axi_awvalid;
  logic         axi_wvalid;
  logic         axi_bready;
  logic         axi_arvalid;
  logic         axi_rready;
  logic [3:0]   fault_crc;
  logic [3:0]   fault_region;
  logic [3:0]   fault_underflow;
  logic [3:0]   fault_memory;
  logic [3:0]   fault_stream;
  logic [3:0]   lane_de;
  logic [3:0]   lane_hs;
  logic [3:0]   lane_vs;
  logic [3:0]   fwd_clk;
  logic [3:0][59:0] lane_pixel;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_sop;
  logic         ring_ready;
  logic [9:0]   scan_out;

  // clocks
  always #CORE_HALF core_clk = ~core_clk;
  always #RING_HALF ring_clk = ~ring_clk;

  for (genvar channel = 0; channel < 4; channel++) begin : g_pixel_clock
    initial begin
      #(channel * 701);
      forever begin
        #PIXEL_HALF pix_clk[channel] = 1'b1;
        #(PIXEL_HALF - 1) pix_clk[channel] = 1'b0;
      end
    end
  end

  // resets, released apart from every clock edge
  initial begin
    #(RESET_END + 37) core_rst_n = 1'b1;
    #1_213 pix_rst_n[0] = 1'b1;
    #977 pix_rst_n[1] = 1'b1;
    #1_531 pix_rst_n[2] = 1'b1;
    #389 pix_rst_n[3] = 1'b1;
    #2_617 ring_rst_n = 1'b1;
  end

  // The ring stays idle, so every enable keeps its reset value 0. The memory
  // side is always ready and never responds.
  scmp_top u_dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pix_clk0(pix_clk[0]),
    .pix_clk1(pix_clk[1]),
    .pix_clk2(pix_clk[2]),
    .pix_clk3(pix_clk[3]),
    .pix_rst_n0(pix_rst_n[0]),
    .pix_rst_n1(pix_rst_n[1]),
    .pix_rst_n2(pix_rst_n[2]),
    .pix_rst_n3(pix_rst_n[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cmp_valid(1'b0),
    .cmp_ready(cmp_ready),
    .cmp_data('0),
    .cmp_channel(2'd0),
    .cmp_sof(1'b0),
    .cmp_last(1'b0),
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b1),
    .axi_awid(),
    .axi_awaddr(),
    .axi_awlen(),
    .axi_awsize(),
    .axi_awburst(),
    .axi_wvalid(axi_wvalid),
    .axi_wready(1'b1),
    .axi_wdata(),
    .axi_wstrb(),
    .axi_wlast(),
    .axi_bvalid(1'b0),
    .axi_bready(axi_bready),
    .axi_bid(4'd0),
    .axi_bresp(2'd0),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b1),
    .axi_arid(),
    .axi_araddr(),
    .axi_arlen(),
    .axi_arsize(),
    .axi_arburst(),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_rid(4'd0),
    .axi_rdata('0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .lane0_pixel(lane_pixel[0]),
    .lane0_de(lane_de[0]),
    .lane0_hs(lane_hs[0]),
    .lane0_vs(lane_vs[0]),
    .fwd_clk0(fwd_clk[0]),
    .lane1_pixel(lane_pixel[1]),
    .lane1_de(lane_de[1]),
    .lane1_hs(lane_hs[1]),
    .lane1_vs(lane_vs[1]),
    .fwd_clk1(fwd_clk[1]),
    .lane2_pixel(lane_pixel[2]),
    .lane2_de(lane_de[2]),
    .lane2_hs(lane_hs[2]),
    .lane2_vs(lane_vs[2]),
    .fwd_clk2(fwd_clk[2]),
    .lane3_pixel(lane_pixel[3]),
    .lane3_de(lane_de[3]),
    .lane3_hs(lane_hs[3]),
    .lane3_vs(lane_vs[3]),
    .fwd_clk3(fwd_clk[3]),
    .fault_crc(fault_crc),
    .fault_region(fault_region),
    .fault_underflow(fault_underflow),
    .fault_memory(fault_memory),
    .fault_stream(fault_stream),
    .ring_in_data(8'd0),
    .ring_in_valid(1'b0),
    .ring_in_sop(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_ready(ring_ready),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  // checked outputs
  localparam int SIGNALS = 19;

  string       names [SIGNALS] = '{
    "cmp_ready", "axi_awvalid", "axi_wvalid", "axi_bready", "axi_arvalid", "axi_rready",
    "fault_crc", "fault_region", "fault_underflow", "fault_memory", "fault_stream",
    "lane_de", "lane_hs", "lane_vs", "fwd_clk",
    "ring_out_data", "ring_out_valid", "ring_out_sop", "ring_ready"
  };
  logic [7:0]  values [SIGNALS];
  int          unknown_steps [SIGNALS];
  int          steps;
  int          pixel_unknown_steps;
  int          fwd_clk_edges [4];

  always_comb begin
    values[0] = {7'd0, cmp_ready};
    values[1] = {7'd0, axi_awvalid};
    values[2] = {7'd0, axi_wvalid};
    values[3] = {7'd0, axi_bready};
    values[4] = {7'd0, axi_arvalid};
    values[5] = {7'd0, axi_rready};
    values[6] = {4'd0, fault_crc};
    values[7] = {4'd0, fault_region};
    values[8] = {4'd0, fault_underflow};
    values[9] = {4'd0, fault_memory};
    values[10] = {4'd0, fault_stream};
    values[11] = {4'd0, lane_de};
    values[12] = {4'd0, lane_hs};
    values[13] = {4'd0, lane_vs};
    values[14] = {4'd0, fwd_clk};
    values[15] = ring_out_data;
    values[16] = {7'd0, ring_out_valid};
    values[17] = {7'd0, ring_out_sop};
    values[18] = {7'd0, ring_ready};
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_forward_edges
    always @(posedge fwd_clk[channel]) begin
      if ($time > RESET_END) begin
        fwd_clk_edges[channel]++;
      end
    end
  end

  // sampling and verdict
  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      unknown_steps[index] = 0;
    end
    for (int channel = 0; channel < 4; channel++) begin
      fwd_clk_edges[channel] = 0;
    end
    steps = 0;
    pixel_unknown_steps = 0;
    #CHECK_FROM;
    while ($time < RUN_END) begin
      for (int index = 0; index < SIGNALS; index++) begin
        if ($isunknown(values[index])) begin
          if (unknown_steps[index] == 0) begin
            $display("four-state: unknown %s = %b at %0t ps", names[index], values[index], $time);
          end
          unknown_steps[index]++;
        end
      end
      if ($isunknown(lane_pixel)) begin
        pixel_unknown_steps++;
      end
      steps++;
      #CHECK_STEP;
    end

    for (int index = 0; index < SIGNALS; index++) begin
      $display("four-state: signal %s unknown in %0d of %0d samples, last value %b", names[index],
               unknown_steps[index], steps, values[index]);
    end
    $display("four-state: lane pixels (not judged) unknown in %0d of %0d samples", pixel_unknown_steps, steps);
    for (int channel = 0; channel < 4; channel++) begin
      $display("four-state: fwd_clk%0d rose %0d times after the resets", channel, fwd_clk_edges[channel]);
    end
    $display("four-state: done, %0d samples from %0t ps to %0t ps", steps, CHECK_FROM, RUN_END);
    $finish;
  end

endmodule
