// Fault outputs: every rise must be expected, and a sticky fault falls only on its channel's enable or a core reset
module scmp_fault_monitor (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic [3:0] fault_crc,
  input logic [3:0] fault_region,
  input logic [3:0] fault_underflow,
  input logic [3:0] fault_memory,
  input logic [3:0] fault_stream
);

  localparam int CRC = 0;
  localparam int REGION = 1;
  localparam int UNDERFLOW = 2;
  localparam int MEMORY = 3;
  localparam int STREAM = 4;

  // settings written by the bench
  logic [3:0] allowed [5];
  logic [3:0] clear_allowed = 4'd0;

  // observations for the bench
  int         error_count = 0;
  longint     cycle = 0;
  logic [3:0] seen [5];
  longint     rise_cycle [5][4];
  realtime    rise_time [5][4];
  logic [3:0] previous [5];
  int         edges_in_reset = 0;

  initial begin
    for (int kind = 0; kind < 5; kind++) begin
      allowed[kind] = 4'd0;
      seen[kind] = 4'd0;
      previous[kind] = 4'd0;
    end
  end

  function automatic string kind_name(input int kind);
    case (kind)
      CRC: return "fault_crc";
      REGION: return "fault_region";
      UNDERFLOW: return "fault_underflow";
      MEMORY: return "fault_memory";
      default: return "fault_stream";
    endcase
  endfunction

  function automatic void report(input string message);
    error_count++;
    scmp_tb_pkg::record_error("faults", message);
    if (error_count <= 20) begin
      $display("ERROR %0t faults: %s", $realtime, message);
    end
  endfunction

  function automatic void clear_seen();
    for (int kind = 0; kind < 5; kind++) begin
      seen[kind] = 4'd0;
    end
  endfunction

  always @(posedge core_clk) begin
    logic [3:0] now [5];
    now[CRC] = fault_crc;
    now[REGION] = fault_region;
    now[UNDERFLOW] = fault_underflow;
    now[MEMORY] = fault_memory;
    now[STREAM] = fault_stream;
    if (!core_rst_n) begin
      edges_in_reset++;
      for (int kind = 0; kind < 5; kind++) begin
        // A stopped channel's gate opens on the first edge in reset, its control
        // clears on the second and its partition on the third.
        if (edges_in_reset >= 4 && now[kind] != 4'd0) begin
          report($sformatf("%s is %b in core reset", kind_name(kind), now[kind]));
        end
        previous[kind] = 4'd0;
      end
    end else begin
      cycle++;
      edges_in_reset = 0;
      for (int kind = 0; kind < 5; kind++) begin
        for (int channel = 0; channel < 4; channel++) begin
          if (now[kind][channel] && !previous[kind][channel]) begin
            seen[kind][channel] = 1;
            rise_cycle[kind][channel] = cycle;
            rise_time[kind][channel] = $realtime;
            $display("NOTE %0t %s[%0d] raised", $realtime, kind_name(kind), channel);
            if (!allowed[kind][channel]) begin
              report($sformatf("unexpected %s[%0d]", kind_name(kind), channel));
            end
          end
          if (!now[kind][channel] && previous[kind][channel] && !clear_allowed[channel]) begin
            report($sformatf("sticky %s[%0d] fell without an enable of its channel or a core reset", kind_name(kind), channel));
          end
        end
        previous[kind] = now[kind];
      end
    end
  end

  // power-on state before a further test of the run; the error count is kept
  function automatic void power_on();
    clear_allowed = 4'd0;
    cycle = 0;
    edges_in_reset = 0;
    for (int kind = 0; kind < 5; kind++) begin
      allowed[kind] = 4'd0;
      seen[kind] = 4'd0;
      previous[kind] = 4'd0;
      for (int channel = 0; channel < 4; channel++) begin
        rise_cycle[kind][channel] = 0;
        rise_time[kind][channel] = 0;
      end
    end
  endfunction

endmodule
