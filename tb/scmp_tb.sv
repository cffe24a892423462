// Top-level testbench of scmp_top
module scmp_tb;
  import scmp_tb_pkg::*;

  // clocks and resets
  logic         core_clk = 0;
  logic         core_rst_n = 1;
  logic         pix_clk0 = 0;
  logic         pix_clk1 = 0;
  logic         pix_clk2 = 0;
  logic         pix_clk3 = 0;
  logic         pix_rst_n0 = 1;
  logic         pix_rst_n1 = 1;
  logic         pix_rst_n2 = 1;
  logic         pix_rst_n3 = 1;
  logic         ring_clk = 0;
  logic         ring_rst_n = 1;

  // compositor stream
  logic         cmp_valid;
  logic         cmp_ready;
  logic [255:0] cmp_data;
  logic [1:0]   cmp_channel;
  logic         cmp_sof;
  logic         cmp_last;

  // memory NoC
  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // display lanes
  logic [59:0]  lane0_pixel;
  logic         lane0_de;
  logic         lane0_hs;
  logic         lane0_vs;
  logic         fwd_clk0;
  logic [59:0]  lane1_pixel;
  logic         lane1_de;
  logic         lane1_hs;
  logic         lane1_vs;
  logic         fwd_clk1;
  logic [59:0]  lane2_pixel;
  logic         lane2_de;
  logic         lane2_hs;
  logic         lane2_vs;
  logic         fwd_clk2;
  logic [59:0]  lane3_pixel;
  logic         lane3_de;
  logic         lane3_hs;
  logic         lane3_vs;
  logic         fwd_clk3;

  // faults and ring
  logic [3:0]   fault_crc;
  logic [3:0]   fault_region;
  logic [3:0]   fault_underflow;
  logic [3:0]   fault_memory;
  logic [3:0]   fault_stream;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic         ring_in_sop;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_sop;
  logic         ring_ready;

  // scan is idle in the functional runs
  logic         scan_en = 0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  real    core_period = 0.888;
  real    pixel_period [4] = '{3.367, 3.367, 3.367, 3.367};
  real    ring_period = 10.0;
  string  test_name = "";
  string  run_name = "";
  longint watchdog_ns = 3000000;
  bit     outputs_armed = 0;

  scmp_top dut (.*);

  scmp_noc_model u_noc (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  scmp_axi_checker u_axi_checker (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rlast   (axi_rlast)
  );

  scmp_compositor_driver u_driver (
    .clock    (core_clk),
    .reset_n  (core_rst_n),
    .cmp_valid,
    .cmp_ready,
    .cmp_data,
    .cmp_channel,
    .cmp_sof,
    .cmp_last
  );

  scmp_ring_master u_ring (
    .ring_clk,
    .ring_rst_n,
    .ring_in_data,
    .ring_in_valid,
    .ring_in_sop,
    .ring_out_data,
    .ring_out_valid,
    .ring_out_sop,
    .ring_ready
  );

  scmp_display_checker #(.CHANNEL(0)) u_lane0 (fwd_clk0, pix_clk0, pix_rst_n0, lane0_pixel, lane0_de, lane0_hs, lane0_vs);
  scmp_display_checker #(.CHANNEL(1)) u_lane1 (fwd_clk1, pix_clk1, pix_rst_n1, lane1_pixel, lane1_de, lane1_hs, lane1_vs);
  scmp_display_checker #(.CHANNEL(2)) u_lane2 (fwd_clk2, pix_clk2, pix_rst_n2, lane2_pixel, lane2_de, lane2_hs, lane2_vs);
  scmp_display_checker #(.CHANNEL(3)) u_lane3 (fwd_clk3, pix_clk3, pix_rst_n3, lane3_pixel, lane3_de, lane3_hs, lane3_vs);

  scmp_fault_monitor u_faults (
    .core_clk,
    .core_rst_n,
    .fault_crc,
    .fault_region,
    .fault_underflow,
    .fault_memory,
    .fault_stream
  );

  scmp_vector_check u_vectors ();
  scmp_tb_tasks u_tasks ();
  scmp_tb_runs_stream u_runs_stream ();
  scmp_tb_runs_reset u_runs_reset ();
  scmp_tb_runs_check u_runs_check ();
  scmp_tb_runs_memory u_runs_memory ();

  // Power-on: every reset falls at 0.1 ns, before the first clock edge, so the
  // asynchronous assertion of the reset synchronizers acts as it does on the die.
  // A reset that starts low has no falling edge in the simulator, and from a
  // random start in gate simulation the synchronizers would then act only at
  // their first clock edge, one edge later than the checkers allow.
  initial begin
    #0.1;
    core_rst_n = 0;
    pix_rst_n0 = 0;
    pix_rst_n1 = 0;
    pix_rst_n2 = 0;
    pix_rst_n3 = 0;
    ring_rst_n = 0;
  end

  // Clocks, each pixel clock with its own phase. Between two tests of one run every clock stops low
  // and starts again at the same phases from a new origin, as at power-on.
  bit      clocks_running = 1;
  realtime origin_ns = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #0.2;
      while (clocks_running) begin
        #(core_period / 2.0) core_clk = 1;
        #(core_period / 2.0) core_clk = 0;
      end
      wait (clocks_running);
    end
  end

  initial begin
    forever begin
      #0.3;
      while (clocks_running) begin
        #(pixel_period[0] / 2.0) pix_clk0 = 1;
        #(pixel_period[0] / 2.0) pix_clk0 = 0;
      end
      wait (clocks_running);
    end
  end

  initial begin
    forever begin
      #1.1;
      while (clocks_running) begin
        #(pixel_period[1] / 2.0) pix_clk1 = 1;
        #(pixel_period[1] / 2.0) pix_clk1 = 0;
      end
      wait (clocks_running);
    end
  end

  initial begin
    forever begin
      #2.0;
      while (clocks_running) begin
        #(pixel_period[2] / 2.0) pix_clk2 = 1;
        #(pixel_period[2] / 2.0) pix_clk2 = 0;
      end
      wait (clocks_running);
    end
  end

  initial begin
    forever begin
      #0.7;
      while (clocks_running) begin
        #(pixel_period[3] / 2.0) pix_clk3 = 1;
        #(pixel_period[3] / 2.0) pix_clk3 = 0;
      end
      wait (clocks_running);
    end
  end

  initial begin
    forever begin
      #0.9;
      while (clocks_running) begin
        #(ring_period / 2.0) ring_clk = 1;
        #(ring_period / 2.0) ring_clk = 0;
      end
      wait (clocks_running);
    end
  end

  // no control output is unknown once its reset has acted
  always @(posedge core_clk) begin
    if (outputs_armed && $isunknown({cmp_ready, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready,
                                     fault_crc, fault_region, fault_underflow, fault_memory, fault_stream})) begin
      u_tasks.fail("a core-clock control output is unknown");
    end
  end

  always @(posedge ring_clk) begin
    if (outputs_armed && $isunknown({ring_ready, ring_out_valid})) begin
      u_tasks.fail("a ring control output is unknown");
    end
  end

  always @(posedge core_clk) begin
    if (outputs_armed && $isunknown({lane0_de, lane0_hs, lane0_vs, lane1_de, lane1_hs, lane1_vs,
                                     lane2_de, lane2_hs, lane2_vs, lane3_de, lane3_hs, lane3_vs})) begin
      u_tasks.fail("a lane control output is unknown");
    end
  end

  // watchdog on simulated time, counted from the start of the test
  function automatic bit within_watchdog();
    return $realtime < origin_ns + watchdog_ns;
  endfunction

  initial begin
    while (within_watchdog()) begin
      #1000;
    end
    u_tasks.fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
    u_tasks.finish();
  end

  task automatic run_test(input string name);
    case (name)
      "workload": u_runs_stream.workload();
      "capacity": u_runs_stream.capacity();
      "standby": u_runs_stream.standby();
      "handover": u_runs_stream.handover();
      "core_reset": u_runs_reset.core_reset();
      "pixel_reset": u_runs_reset.pixel_reset();
      "ring_reset": u_runs_reset.ring_reset();
      "disable": u_runs_reset.disable_channel();
      "frame_rows": u_runs_check.frame_rows();
      "regions": u_runs_check.regions();
      "ecc": u_runs_memory.ecc();
      "underflow": u_runs_memory.underflow();
      "late_read": u_runs_memory.late_read();
      "counters": u_runs_memory.counters();
      "frame_cut": u_runs_check.frame_cut();
      "fault_hold": u_runs_reset.fault_hold();
      "ring_ready": u_runs_reset.ring_ready();
      "config_lock": u_runs_reset.config_lock();
      default: u_tasks.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +then=NAME runs a second test after the first, in the same simulation. Between the two, every
  // clock stops, every reset is asserted, and the bench's models, settings and random numbers return
  // to their power-on state, so the second test starts as it does in a run of its own.
  string next_test = "";
  string random_state;

  initial begin
    random_state = process::self().get_randstate();
    state_init();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("then=%s", next_test));
    run_name = (next_test == "") ? test_name : {test_name, " then ", next_test};
    $display("NOTE test %s, core clock %0.3f ns", test_name, core_period);
    u_tasks.reset_all();
    outputs_armed = 1;
    run_test(test_name);
    if (next_test != "") begin
      u_tasks.restart_bench();
      process::self().set_randstate(random_state);
      test_name = next_test;
      clocks_running = 1;
      #0.1;
      core_rst_n = 0;
      pix_rst_n0 = 0;
      pix_rst_n1 = 0;
      pix_rst_n2 = 0;
      pix_rst_n3 = 0;
      ring_rst_n = 0;
      $display("NOTE test %s, core clock %0.3f ns, from %0.1f ns", test_name, core_period, origin_ns);
      u_tasks.reset_all();
      outputs_armed = 1;
      run_test(test_name);
    end
    u_tasks.finish();
  end

endmodule
