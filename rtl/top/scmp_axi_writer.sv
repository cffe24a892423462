// AXI write master of the write-back.
// Every tile line goes out as a 16-beat burst of pixels and then a 2-beat
// burst of its 64 check bytes, which are formed as the line's beats pass.
// A line cut short by a framing error is completed with zero beats and gets
// no check burst. Write responses come back in order and are matched to
// their channel through a queue of the channels of the issued bursts.
module scmp_axi_writer (
  input  logic              clock,
  input  logic              reset_n,

  // beats from the intake
  input  logic              beat_valid,
  output logic              beat_taken,
  input  logic [255:0]      beat_data,
  input  logic              beat_pad,
  input  logic [3:0]        beat_index,
  input  logic [5:0]        beat_line,
  input  logic [1:0]        beat_channel,
  input  logic [39:12]      beat_tile_address,

  // AXI write address
  output logic              axi_awvalid,
  input  logic              axi_awready,
  output logic [3:0]        axi_awid,
  output logic [39:0]       axi_awaddr,
  output logic [7:0]        axi_awlen,
  output logic [2:0]        axi_awsize,
  output logic [1:0]        axi_awburst,

  // AXI write data
  output logic              axi_wvalid,
  input  logic              axi_wready,
  output logic [255:0]      axi_wdata,
  output logic [31:0]       axi_wstrb,
  output logic              axi_wlast,

  // AXI write response
  input  logic              axi_bvalid,
  output logic              axi_bready,
  input  logic [3:0]        axi_bid,
  input  logic [1:0]        axi_bresp,

  // per channel
  output logic [3:0]        write_response,
  output logic [3:0]        write_error,
  output logic              writer_idle
);

  localparam int TAG_DEPTH = 16;

  // check bytes of the line
  logic [3:0][7:0]   beat_check;
  logic [63:0][7:0]  line_check;
  logic [1:0]        check_pending;

  // line padding
  logic              pad_active;
  logic [3:0]        pad_index;

  // write data register and the skid entry behind it
  logic              w_slot_free;
  logic              skid_valid;
  logic [255:0]      skid_data;
  logic              skid_last;
  logic              w_load;
  logic [255:0]      w_next_data;
  logic              w_next_last;

  // address queue, the port register and one entry behind it
  logic              aw_push;
  logic [39:6]       aw_push_address;
  logic              aw_push_line;
  logic              aw_space;
  logic              aw_next_valid;
  logic [39:6]       aw_next_address;
  logic              aw_next_line;
  logic [39:6]       aw_address;
  logic              aw_line;

  // response tags
  logic [TAG_DEPTH-1:0][1:0] tag_channel;
  logic [3:0]        tag_write_pointer;
  logic [3:0]        tag_read_pointer;
  logic [4:0]        tag_count;
  logic              b_valid;
  logic              b_error;
  logic [1:0]        b_channel;

  // beat moves
  logic              take_data;
  logic              take_pad_end;
  logic              pad_start;
  logic              needs_address;

  // check byte encoders
  for (genvar word = 0; word < 4; word++) begin : g_encoder
    scmp_hsiao_encoder u_encoder (
      .data(beat_data[64 * word +: 64]),
      .check(beat_check[word])
    );
  end

  // W sources in burst order: check beats, padding, then the next beat.
  // A beat is taken whenever the skid entry is empty, so the port's ready
  // reaches only the data registers.
  assign w_slot_free = ~skid_valid;
  assign needs_address = ~beat_pad & ((beat_index == 4'h0) | (beat_index == 4'hF));
  assign aw_space = ~aw_next_valid & (tag_count != 5'(TAG_DEPTH));

  always_comb begin
    take_data = 1'b0;
    take_pad_end = 1'b0;
    pad_start = 1'b0;
    w_load = 1'b0;
    w_next_data = 256'h0;
    w_next_last = 1'b0;
    if (w_slot_free) begin
      if (check_pending != 2'd0) begin
        w_load = 1'b1;
        w_next_data = (check_pending == 2'd2) ? line_check[31:0] : line_check[63:32];
        w_next_last = check_pending == 2'd1;
      end else if (pad_active) begin
        w_load = 1'b1;
        w_next_last = pad_index == 4'hF;
        take_pad_end = pad_index == 4'hF;
      end else if (beat_valid & beat_pad) begin
        w_load = 1'b1;
        pad_start = 1'b1;
        w_next_last = beat_index == 4'hF;
        take_pad_end = beat_index == 4'hF;
      end else if (beat_valid & (aw_space | ~needs_address)) begin
        w_load = 1'b1;
        w_next_data = beat_data;
        w_next_last = beat_index == 4'hF;
        take_data = 1'b1;
      end
    end
  end

  assign beat_taken = take_data | take_pad_end;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      axi_wvalid <= 1'b0;
      skid_valid <= 1'b0;
      check_pending <= 2'd0;
      pad_active <= 1'b0;
    end else begin
      if (~axi_wvalid | axi_wready) begin
        axi_wvalid <= skid_valid | w_load;
        skid_valid <= 1'b0;
      end else if (w_load) begin
        skid_valid <= 1'b1;
      end

      if (w_load & (check_pending != 2'd0)) begin
        check_pending <= check_pending - 2'd1;
      end else if (take_data & (beat_index == 4'hF)) begin
        check_pending <= 2'd2;
      end

      if (pad_active & w_slot_free & (check_pending == 2'd0)) begin
        pad_active <= pad_index != 4'hF;
        pad_index <= pad_index + 4'd1;
      end else if (pad_start & (beat_index != 4'hF)) begin
        pad_active <= 1'b1;
        pad_index <= beat_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (~axi_wvalid | axi_wready) begin
      axi_wdata <= skid_valid ? skid_data : w_next_data;
      axi_wlast <= skid_valid ? skid_last : w_next_last;
    end
    if (axi_wvalid & ~axi_wready & w_load) begin
      skid_data <= w_next_data;
      skid_last <= w_next_last;
    end
  end

  // Each beat's four check bytes go to their own slot by an explicit decode. With a
  // variable part-select here, the RTL as the mutant runs read it lost bytes 4 and 32.
  always_ff @(posedge clock) begin
    for (int beat = 0; beat < 16; beat++) begin
      if (take_data && beat_index == 4'(beat)) begin
        line_check[4 * beat +: 4] <= beat_check;
      end
    end
  end

  // write addresses, pixel line at line x 512, check bytes at 32 KiB + line x 64
  assign aw_push = take_data & needs_address;
  assign aw_push_line = beat_index == 4'h0;

  always_comb begin
    if (aw_push_line) begin
      aw_push_address = {beat_tile_address + 28'(beat_line[5:3]), beat_line[2:0], 3'b000};
    end else begin
      aw_push_address = {beat_tile_address + 28'd8, beat_line};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      axi_awvalid <= 1'b0;
      aw_next_valid <= 1'b0;
    end else begin
      if (axi_awvalid & axi_awready) begin
        axi_awvalid <= aw_next_valid | aw_push;
        aw_next_valid <= aw_next_valid & aw_push;
      end else if (aw_push) begin
        axi_awvalid <= 1'b1;
        aw_next_valid <= axi_awvalid;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (~axi_awvalid | axi_awready) begin
      if (aw_next_valid) begin
        aw_address <= aw_next_address;
        aw_line <= aw_next_line;
      end else begin
        aw_address <= aw_push_address;
        aw_line <= aw_push_line;
      end
    end
    if (aw_push) begin
      aw_next_address <= aw_push_address;
      aw_next_line <= aw_push_line;
    end
  end

  assign axi_awid = 4'h0;
  assign axi_awaddr = {aw_address, 6'b000000};
  assign axi_awlen = aw_line ? 8'd15 : 8'd1;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_wstrb = '1;

  // responses, registered at the port
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      axi_bready <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      b_valid <= axi_bvalid & axi_bready;
    end
  end

  always_ff @(posedge clock) begin
    b_error <= axi_bresp[1];
  end

  assign b_channel = tag_channel[tag_read_pointer];

  always_ff @(posedge clock) begin
    if (aw_push) begin
      tag_channel[tag_write_pointer] <= beat_channel;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tag_write_pointer <= 4'd0;
      tag_read_pointer <= 4'd0;
      tag_count <= 5'd0;
      write_response <= 4'h0;
      write_error <= 4'h0;
    end else begin
      write_response <= 4'h0;
      write_error <= 4'h0;
      if (aw_push) begin
        tag_write_pointer <= tag_write_pointer + 4'd1;
      end
      if (b_valid) begin
        tag_read_pointer <= tag_read_pointer + 4'd1;
        write_response[b_channel] <= 1'b1;
        write_error[b_channel] <= b_error;
      end
      tag_count <= tag_count + 5'(aw_push) - 5'(b_valid);
    end
  end

  assign writer_idle = ~axi_awvalid & ~axi_wvalid & ~skid_valid & (check_pending == 2'd0) & ~pad_active
                       & (tag_count == 5'd0) & ~b_valid;

endmodule
