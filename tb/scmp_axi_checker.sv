// AXI4 protocol checker of the master port, with the slave's response rules
module scmp_axi_checker (
  input logic         clock,
  input logic         reset_n,

  input logic         awvalid,
  input logic         awready,
  input logic [3:0]   awid,
  input logic [39:0]  awaddr,
  input logic [7:0]   awlen,
  input logic [2:0]   awsize,
  input logic [1:0]   awburst,
  input logic         wvalid,
  input logic         wready,
  input logic [255:0] wdata,
  input logic [31:0]  wstrb,
  input logic         wlast,
  input logic         bvalid,
  input logic         bready,
  input logic         arvalid,
  input logic         arready,
  input logic [3:0]   arid,
  input logic [39:0]  araddr,
  input logic [7:0]   arlen,
  input logic [2:0]   arsize,
  input logic [1:0]   arburst,
  input logic         rvalid,
  input logic         rready,
  input logic         rlast
);

  int     error_count = 0;
  int     edges_in_reset = 0;
  int     edges_since_release = 0;

  // bursts seen, for the wlast, rlast and response rules
  logic [7:0] aw_length_q [$];
  int     w_beats_ahead = 0;
  int     w_bursts_ahead = 0;
  int     w_beat = 0;
  int     writes_owed = 0;
  logic [7:0] ar_length_q [$];
  int     r_beat = 0;
  int     open_write_beats = 0;
  int     writes_issued = 0;

  // previous edge, for the stability rules
  logic         awvalid_q = 0;
  logic         awready_q = 0;
  logic [56:0]  aw_payload_q = '0;
  logic         wvalid_q = 0;
  logic         wready_q = 0;
  logic [288:0] w_payload_q = '0;
  logic         arvalid_q = 0;
  logic         arready_q = 0;
  logic [56:0]  ar_payload_q = '0;

  function automatic void report(input string message);
    error_count++;
    scmp_tb_pkg::record_error("AXI", message);
    if (error_count <= 20) begin
      $display("ERROR %0t AXI: %s", $realtime, message);
    end
  endfunction

  function automatic void check_request(input string kind, input logic [3:0] id, input logic [39:0] address,
                                        input logic [7:0] length, input logic [2:0] size, input logic [1:0] burst);
    assert (id == 4'd0) else report($sformatf("%s id %0d is not 0", kind, id));
    assert (size == 3'd5) else report($sformatf("%s size %0d is not 5", kind, size));
    assert (burst == 2'd1) else report($sformatf("%s burst type %0d is not INCR", kind, burst));
    assert (length == 8'd15 || length == 8'd1) else report($sformatf("%s length %0d is neither 15 nor 1", kind, length));
    assert (address[4:0] == 5'd0) else report($sformatf("%s address %h is not aligned to 32 bytes", kind, address));
    assert (int'(address[11:0]) + (int'(length) + 1) * 32 <= 4096)
      else report($sformatf("%s address %h length %0d crosses 4 KiB", kind, address, length));
  endfunction

  function automatic void clear_state();
    aw_length_q.delete();
    ar_length_q.delete();
    w_beats_ahead = 0;
    w_bursts_ahead = 0;
    w_beat = 0;
    writes_owed = 0;
    r_beat = 0;
    writes_issued = 0;
  endfunction

  always @(posedge clock) begin
    if (!reset_n) begin
      edges_in_reset++;
      edges_since_release = 0;
      clear_state();

      // a synchronous reset needs an edge or two to reach the outputs
      if (edges_in_reset >= 3) begin
        assert (!awvalid && !wvalid && !arvalid) else report("a valid is raised while the core is in reset");
      end
      awvalid_q <= 0;
      wvalid_q <= 0;
      arvalid_q <= 0;
    end else begin
      edges_in_reset = 0;
      edges_since_release++;
      if (edges_since_release <= 3) begin
        assert (!awvalid && !wvalid && !arvalid)
          else report($sformatf("a valid is raised on core edge %0d after reset", edges_since_release));
      end else begin

        // valid held until ready, payload stable while stalled
        assert (!(awvalid_q && !awready_q) || (awvalid && aw_payload_q == {awid, awaddr, awlen, awsize, awburst}))
          else report("awvalid dropped or AW payload changed before awready");
        assert (!(wvalid_q && !wready_q) || (wvalid && w_payload_q == {wlast, wstrb, wdata}))
          else report("wvalid dropped or W payload changed before wready");
        assert (!(arvalid_q && !arready_q) || (arvalid && ar_payload_q == {arid, araddr, arlen, arsize, arburst}))
          else report("arvalid dropped or AR payload changed before arready");

        // ready for every response owed
        assert (writes_owed == 0 || bready) else report("bready is low while a write response is owed");
        assert (ar_length_q.size() == 0 || rready) else report("rready is low while read data is owed");

        // responses only for issued requests
        assert (!bvalid || writes_owed > 0) else report("bvalid without a completed write burst");
        assert (!rvalid || ar_length_q.size() > 0) else report("rvalid without an outstanding read");

        if (awvalid && awready) begin
          check_request("AW", awid, awaddr, awlen, awsize, awburst);
          if (w_bursts_ahead > 0) begin
            w_bursts_ahead--;
            writes_owed++;
          end else begin
            aw_length_q.push_back(awlen);
          end
        end

        // wlast on the last beat of its burst; data may lead its address
        if (wvalid && wready) begin
          assert (wstrb == '1) else report($sformatf("wstrb %h is not all ones", wstrb));
          if (aw_length_q.size() > 0) begin
            assert (wlast == (w_beat == int'(aw_length_q[0])))
              else report($sformatf("wlast is %0d on beat %0d of a burst of length %0d", wlast, w_beat, aw_length_q[0]));
          end else begin
            assert (!(wlast && w_beat != 15 && w_beat != 1))
              else report($sformatf("wlast on beat %0d ahead of its address", w_beat));
          end
          if (wlast) begin
            if (aw_length_q.size() > 0) begin
              void'(aw_length_q.pop_front());
              writes_owed++;
            end else begin
              w_bursts_ahead++;
            end
            w_beat = 0;
          end else begin
            w_beat++;
          end
        end
        open_write_beats = w_beat;

        if (bvalid && bready) begin
          writes_owed--;
          writes_issued++;
        end

        if (arvalid && arready) begin
          check_request("AR", arid, araddr, arlen, arsize, arburst);
          ar_length_q.push_back(arlen);
        end

        if (rvalid && rready) begin
          assert (rlast == (r_beat == int'(ar_length_q[0])))
            else report($sformatf("rlast is %0d on read beat %0d", rlast, r_beat));
          if (rlast || r_beat == int'(ar_length_q[0])) begin
            void'(ar_length_q.pop_front());
            r_beat = 0;
          end else begin
            r_beat++;
          end
        end
      end
      awvalid_q <= awvalid;
      awready_q <= awready;
      aw_payload_q <= {awid, awaddr, awlen, awsize, awburst};
      wvalid_q <= wvalid;
      wready_q <= wready;
      w_payload_q <= {wlast, wstrb, wdata};
      arvalid_q <= arvalid;
      arready_q <= arready;
      ar_payload_q <= {arid, araddr, arlen, arsize, arburst};
    end
  end

  // a burst is open while its data has started but not ended
  function automatic bit idle();
    return w_beat == 0 && writes_owed == 0 && aw_length_q.size() == 0 && w_bursts_ahead == 0
           && ar_length_q.size() == 0;
  endfunction

  // power-on state before a further test of the run; the error count is kept
  function automatic void power_on();
    clear_state();
    edges_in_reset = 0;
    edges_since_release = 0;
    open_write_beats = 0;
    awvalid_q = 0;
    awready_q = 0;
    aw_payload_q = '0;
    wvalid_q = 0;
    wready_q = 0;
    w_payload_q = '0;
    arvalid_q = 0;
    arready_q = 0;
    ar_payload_q = '0;
  endfunction

endmodule
