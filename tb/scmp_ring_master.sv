// Register ring master: 7-byte packets, sent only while ring_ready, returns checked in order
module scmp_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  output logic       ring_in_sop,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid,
  input  logic       ring_out_sop,
  input  logic       ring_ready
);

  localparam logic [7:0] STATUS_TAKEN = 8'h01;
  localparam logic [7:0] STATUS_REFUSED = 8'h03;
  localparam logic [7:0] STATUS_UNKNOWN = 8'h05;

  typedef struct packed {
    logic [7:0]  header;
    logic [7:0]  address;
    logic [31:0] data;
    logic [7:0]  status;
    int          tag;
  } packet_t;

  // settings written by the bench
  int     gap_percent = 0;
  int     timeout_cycles = 400;

  // observations for the bench
  int     error_count = 0;
  int     packets_returned = 0;
  longint ring_cycle = 0;
  int     edges_since_release = 0;
  bit     ready_seen [8];

  packet_t     expected [$];
  logic [9:0]  byte_queue [$];
  logic [31:0] result_data [int];
  int          next_tag = 0;
  logic [7:0]  received [7];
  int          received_count = 0;
  longint      last_progress = 0;

  initial begin
    ring_in_data = 0;
    ring_in_valid = 0;
    ring_in_sop = 0;
  end

  function automatic void report(input string message);
    error_count++;
    scmp_tb_pkg::record_error("ring", message);
    if (error_count <= 20) begin
      $display("ERROR %0t ring: %s", $realtime, message);
    end
  endfunction

  // requests of the bench, turned into bytes by the sender
  typedef struct packed {
    logic [2:0]  station;
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [7:0]  status;
    bit          returns;
    bit          ignore_ready;
    int          tag;
  } request_t;

  request_t requests [$];

  function automatic int queue_packet(input int station, input bit write, input int address, input logic [31:0] data,
                                      input logic [7:0] status, input bit returns, input bit ignore_ready);
    request_t request;
    request = {3'(station), write, 8'(address), data, status, returns, ignore_ready, next_tag};
    requests.push_back(request);
    next_tag++;
    return request.tag;
  endfunction

  // bit 9 of each byte entry lets it go out while ring_ready is low
  function automatic void expand(input request_t request);
    packet_t packet;
    logic [7:0] header;
    header = {4'd0, request.write, request.station};
    byte_queue.push_back({request.ignore_ready, 1'b1, header});
    byte_queue.push_back({request.ignore_ready, 1'b0, request.address});
    for (int index = 0; index < 4; index++) begin
      byte_queue.push_back({request.ignore_ready, 1'b0, request.data[8*index +: 8]});
    end
    byte_queue.push_back({request.ignore_ready, 1'b0, 8'd0});
    packet.header = header;
    packet.address = request.address;
    packet.data = request.data;
    packet.status = request.status;
    packet.tag = request.tag;
    if (request.returns) begin
      if (expected.size() == 0) begin
        last_progress = ring_cycle;
      end
      expected.push_back(packet);
    end
  endfunction

  task automatic write(input int station, input int address, input logic [31:0] data,
                       input logic [7:0] status = STATUS_TAKEN);
    void'(queue_packet(station, 1, address, data, status, 1, 0));
  endtask

  task automatic read(input int station, input int address, output logic [31:0] data,
                      input logic [7:0] status = STATUS_TAKEN);
    read_finish(read_start(station, address, status), station, address, data);
  endtask

  // a read whose answer is collected later, so that several reads follow each other on the ring
  function automatic int read_start(input int station, input int address, input logic [7:0] status = STATUS_TAKEN);
    return queue_packet(station, 0, address, 32'd0, status, 1, 0);
  endfunction

  task automatic read_finish(input int tag, input int station, input int address, output logic [31:0] data);
    longint start;
    start = ring_cycle;
    while (!result_data.exists(tag) && ring_cycle - start < 3 * timeout_cycles) begin
      @(posedge ring_clk);
    end
    if (!result_data.exists(tag)) begin
      report($sformatf("read of station %0d address %h got no answer", station, address));
      data = 32'd0;
      return;
    end
    data = result_data[tag];
    result_data.delete(tag);
  endtask

  // a packet that the ring must drop, sent without looking at ring_ready
  task automatic send_dropped(input int station, input int address, input logic [31:0] data);
    void'(queue_packet(station, 1, address, data, 8'd0, 0, 1));
  endtask

  task automatic flush();
    longint start;
    start = ring_cycle;
    while ((requests.size() > 0 || byte_queue.size() > 0 || expected.size() > 0)
           && ring_cycle - start < 20 * timeout_cycles) begin
      @(posedge ring_clk);
    end
    if (byte_queue.size() > 0 || expected.size() > 0) begin
      report($sformatf("%0d bytes unsent and %0d packets unanswered", byte_queue.size(), expected.size()));
    end
  endtask

  // packets lost to a ring reset
  function automatic void abandon();
    requests.delete();
    byte_queue.delete();
    expected.delete();
    received_count = 0;
  endfunction

  // send at the falling edge
  always @(negedge ring_clk) begin
    if (byte_queue.size() == 0 && requests.size() > 0) begin
      expand(requests.pop_front());
    end
    if (byte_queue.size() > 0 && (ring_ready || byte_queue[0][9])
        && !(gap_percent > 0 && ($urandom % 100) < gap_percent)) begin
      logic [9:0] entry;
      entry = byte_queue.pop_front();
      ring_in_valid <= 1;
      ring_in_sop <= entry[8];
      ring_in_data <= entry[7:0];
    end else begin
      ring_in_valid <= 0;
      ring_in_sop <= 0;
    end
  end

  // ring_ready low at every ring edge in reset, the first included
  // Both are taken as the edge finds them, before the stations' flops change there, because a byte
  // sent with ring_ready high is taken by the stations at that edge.
  int ready_in_reset = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n && ring_ready !== 1'b0) begin
      ready_in_reset++;
      report($sformatf("ring_ready is %b at a ring edge with ring_rst_n low", ring_ready));
    end
  end

  // collect returning packets at the rising edge
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      received_count = 0;
      edges_since_release = 0;
    end else begin
      edges_since_release++;
      if (edges_since_release < 8) begin
        ready_seen[edges_since_release] = ring_ready;
      end
      if (ring_out_valid) begin
        if (ring_out_sop && received_count != 0) begin
          report($sformatf("ring_out_sop on byte %0d of a packet", received_count));
          received_count = 0;
        end
        if (!ring_out_sop && received_count == 0) begin
          report($sformatf("ring_out byte %h without a first byte", ring_out_data));
        end else begin
          received[received_count] = ring_out_data;
          received_count++;
        end
        if (received_count == 7) begin
          received_count = 0;
          packets_returned++;
          last_progress = ring_cycle;
          if (expected.size() == 0) begin
            report($sformatf("unexpected packet %h %h returned", received[0], received[1]));
          end else begin
            packet_t packet;
            logic [31:0] data;
            packet = expected.pop_front();
            data = {received[5], received[4], received[3], received[2]};
            if (received[0] != packet.header || received[1] != packet.address) begin
              report($sformatf("packet %h %h returned where %h %h was sent", received[0], received[1],
                               packet.header, packet.address));
            end else if (received[6] != packet.status) begin
              report($sformatf("packet %h address %h returned status %h, expected %h", packet.header,
                               packet.address, received[6], packet.status));
            end else if (packet.header[3] && data != packet.data) begin
              report($sformatf("write to %h address %h returned data %h, sent %h", packet.header,
                               packet.address, data, packet.data));
            end
            if (!packet.header[3]) begin
              result_data[packet.tag] = data;
            end
          end
        end
      end
      if (expected.size() > 0 && ring_cycle - last_progress > timeout_cycles) begin
        report($sformatf("%0d packets not returned within %0d ring cycles", expected.size(), timeout_cycles));
        expected.delete();
      end
    end
  end

  // power-on state before a further test of the run; the error count is kept
  function automatic void power_on();
    gap_percent = 0;
    timeout_cycles = 400;
    packets_returned = 0;
    ring_cycle = 0;
    edges_since_release = 0;
    ready_in_reset = 0;
    for (int index = 0; index < 8; index++) begin
      ready_seen[index] = 0;
    end
    abandon();
    result_data.delete();
    next_tag = 0;
    for (int index = 0; index < 7; index++) begin
      received[index] = 0;
    end
    last_progress = 0;
    ring_in_data = 0;
    ring_in_valid = 0;
    ring_in_sop = 0;
  endfunction

endmodule
