// Clock gates of the channels, the shared units and the pixel clocks.
// Every gate enable comes from a flop on an ungated leaf and is forced open while
// its domain's reset is asserted. A pixel gate closes only once the partition's
// pixel side has seen two clock edges in reset, and reopens on its channel's wake
// request while the channel reset is still held. While the shared gate is closed
// the compositor stream is accepted and dropped from an ungated flop at the
// intake's rate, and the stream is handed over only between tiles.
module scmp_clock_control (
  input  logic       core_clk,
  input  logic       core_reset_n,
  input  logic       scan_en,

  // core gates
  input  logic [3:0] channel_clock_request,
  input  logic [3:0] icon_clock_request,
  input  logic       shared_idle,
  input  logic       status_busy,
  output logic [3:0] channel_clock,
  output logic       shared_clock,

  // compositor stream handover
  input  logic       cmp_valid,
  input  logic       cmp_last,
  input  logic       cmp_ready_shared,
  output logic       cmp_valid_shared,
  output logic       cmp_ready,

  // pixel gates
  input  logic [3:0] pix_clk,
  input  logic [3:0] pix_reset_n,
  input  logic [3:0] partition_pix_reset_n,
  input  logic [3:0] pixel_wake,
  output logic [3:0] pixel_clock,
  output logic [3:0] pixel_parked
);

  logic [3:0] channel_enable;
  logic       shared_enable;
  logic       shared_request;
  logic       intake_selected;
  logic       intake_selected_next;
  logic       bypass_ready;
  logic       stream_mid_tile;
  logic       stream_mid_tile_next;
  logic       stream_accept;

  // channel gates
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      channel_enable <= 4'b1111;
    end else begin
      channel_enable <= channel_clock_request | icon_clock_request;
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel_gate
    scmp_clock_gate u_gate (
      .clock_in(core_clk),
      .enable(channel_enable[channel]),
      .test_enable(scan_en),
      .clock_out(channel_clock[channel])
    );
  end

  // stream position and rate at the pins
  // Every accepted beat is followed by three cycles without one, as in the
  // intake, and the gap also covers a handover between the two.
  logic [1:0] stream_gap;
  logic [1:0] stream_gap_next;
  logic       stream_gap_done;

  assign stream_accept = cmp_valid & cmp_ready;
  assign stream_mid_tile_next = stream_accept ? ~cmp_last : stream_mid_tile;
  assign stream_gap_done = (stream_gap == 2'd0);

  always_comb begin
    stream_gap_next = stream_gap;
    if (stream_accept) begin
      stream_gap_next = 2'd3;
    end else if (!stream_gap_done) begin
      stream_gap_next = stream_gap - 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stream_mid_tile <= 1'b0;
      stream_gap <= 2'd0;
    end else begin
      stream_mid_tile <= stream_mid_tile_next;
      stream_gap <= stream_gap_next;
    end
  end

  // intake or bypass
  // The shared gate also stays open until the ring station has taken the
  // last value of every status field, which a stop's channel reset changes.
  assign shared_request = (|channel_clock_request) | ~shared_idle | status_busy;

  always_comb begin
    intake_selected_next = intake_selected;
    if (intake_selected) begin
      if (!shared_request && !stream_mid_tile_next) begin
        intake_selected_next = 1'b0;
      end
    end else begin
      if (shared_request && shared_enable && !stream_mid_tile_next) begin
        intake_selected_next = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      intake_selected <= 1'b1;
      bypass_ready <= 1'b0;
    end else begin
      intake_selected <= intake_selected_next;
      bypass_ready <= ~intake_selected_next & (stream_gap_next == 2'd0);
    end
  end

  // The reset is applied here as well, because the flops behind cmp_ready take
  // it only at the next edge and no beat may be taken in reset.
  assign cmp_valid_shared = cmp_valid & intake_selected & stream_gap_done;
  assign cmp_ready = core_reset_n & (intake_selected ? (cmp_ready_shared & stream_gap_done) : bypass_ready);

  // shared gate
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      shared_enable <= 1'b1;
    end else begin
      shared_enable <= shared_request | intake_selected;
    end
  end

  scmp_clock_gate u_shared_gate (
    .clock_in(core_clk),
    .enable(shared_enable),
    .test_enable(scan_en),
    .clock_out(shared_clock)
  );

  // pixel gates
  for (genvar channel = 0; channel < 4; channel++) begin : g_pixel_gate

    logic pixel_enable;
    logic edge_in_reset;
    logic parked;
    logic parked_next;
    logic wake;

    scmp_sync_bit #(
      .RESET_VALUE(1'b0)
    ) u_wake_sync (
      .clock(pix_clk[channel]),
      .reset_n(pix_reset_n[channel]),
      .data_in(pixel_wake[channel]),
      .data_out(wake)
    );

    // An edge reaches the partition in reset when its reset and the gate
    // enable were both set before it.
    assign parked_next = ~partition_pix_reset_n[channel]
                       & ~wake
                       & (parked | (edge_in_reset & pixel_enable));

    always_ff @(posedge pix_clk[channel]) begin
      if (!pix_reset_n[channel]) begin
        pixel_enable <= 1'b1;
        edge_in_reset <= 1'b0;
        parked <= 1'b0;
      end else begin
        pixel_enable <= ~parked_next;
        edge_in_reset <= ~partition_pix_reset_n[channel] & pixel_enable;
        parked <= parked_next;
      end
    end

    scmp_clock_gate u_gate (
      .clock_in(pix_clk[channel]),
      .enable(pixel_enable),
      .test_enable(scan_en),
      .clock_out(pixel_clock[channel])
    );

    assign pixel_parked[channel] = parked;

  end

endmodule
