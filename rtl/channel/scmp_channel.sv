// Channel partition: background check, layer blend and display lane
// Background words from the link are unpacked to BLEND_LANES pixels a cycle.
// Their tile CRCs are checked against the references on the side link, two
// layers are blended over them, each layer's region signature is checked,
// and the result crosses into the pixel clock to drive the display lane.
module scmp_channel
  import scmp_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       pix_clk,
  input  logic                       pix_rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,

  input  logic                       link_bg_valid,
  input  logic [LINK_BG_WIDTH-1:0]   link_bg_data,
  input  logic                       link_bg_sof,
  input  logic                       link_bg_epoch,
  input  logic                       link_side_valid,
  input  logic                       link_side_kind,
  input  logic [LINK_SIDE_WIDTH-1:0] link_side_data,
  output logic                       link_bg_credit,
  output logic                       link_side_credit,
  output logic                       link_icon_request,
  output logic                       link_icon_layer,
  output logic [5:0]                 link_icon_row,
  output logic                       link_blank,
  output logic                       link_blank_epoch,

  input  logic                       channel_run,
  output logic                       channel_stopped,
  output logic                       fault_crc,
  output logic                       fault_region,
  output logic                       fault_underflow,

  input  logic [7:0]                 ring_in_data,
  input  logic                       ring_in_valid,
  input  logic                       ring_in_sop,
  output logic [7:0]                 ring_out_data,
  output logic                       ring_out_valid,
  output logic                       ring_out_sop,
  input  logic [2:0]                 ring_station,
  input  logic                       ring_config_open,

  output logic [59:0]                lane_pixel,
  output logic                       lane_de,
  output logic                       lane_hs,
  output logic                       lane_vs,
  output logic                       fwd_clk,

  input  logic                       scan_en,
  input  logic [2:0]                 scan_in,
  output logic [2:0]                 scan_out
);

  localparam int LANES = BLEND_LANES;
  // layer lookup (2) and blend (6) stages after the unpacker's group register
  localparam int LOOKUP_STAGES = 2;
  localparam int BLEND_STAGES = 6;
  localparam int PIPELINE_STAGES = LOOKUP_STAGES + BLEND_STAGES;

  // Chains are stitched by the flow.
  assign scan_out = 3'b000;

  // configuration from the ring station
  logic [1:0]        layer_enable;
  logic [1:0]        layer_check;
  logic [1:0][11:0]  layer_x;
  logic [1:0][11:0]  layer_y;
  logic [1:0][6:0]   layer_width;
  logic [1:0][6:0]   layer_height;
  logic [1:0][119:0] layer_colours;
  logic [1:0][31:0]  layer_alphas;
  logic [1:0][11:0]  region_x_first;
  logic [1:0][11:0]  region_x_last;
  logic [1:0][11:0]  region_y_first;
  logic [1:0][11:0]  region_y_last;
  logic [1:0][31:0]  region_reference;
  logic [10:0]       h_active;
  logic [23:0]       h_blank;
  logic [11:0]       v_active;
  logic [23:0]       v_blank;

  // link
  logic                       background_valid;
  logic [LINK_BG_WIDTH-1:0]   background_data;
  logic                       background_sof;
  logic                       background_epoch;
  logic                       background_pop;
  logic                       side_valid;
  logic                       side_kind;
  logic [LINK_SIDE_WIDTH-1:0] side_data;
  logic                       side_pop;
  logic                       reference_take;

  scmp_link_receiver u_link (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .link_bg_valid(link_bg_valid),
    .link_bg_data(link_bg_data),
    .link_bg_sof(link_bg_sof),
    .link_bg_epoch(link_bg_epoch),
    .link_side_valid(link_side_valid),
    .link_side_kind(link_side_kind),
    .link_side_data(link_side_data),
    .link_bg_credit(link_bg_credit),
    .link_side_credit(link_side_credit),
    .background_valid(background_valid),
    .background_data(background_data),
    .background_sof(background_sof),
    .background_epoch(background_epoch),
    .background_pop(background_pop),
    .side_valid(side_valid),
    .side_kind(side_kind),
    .side_data(side_data),
    .side_pop(side_pop)
  );

  // Icon words are always taken at once; a reference waits in the FIFO until
  // the tile CRC has room for it.
  assign side_pop = side_valid & (!side_kind | reference_take);

  // unpacker
  logic                space_available;
  logic                crc_ready;
  logic [1:0]          line_ready;
  logic                reserve;
  logic                group_valid;
  logic [32*LANES-1:0] group_pixels;
  logic [11:0]         group_x;
  logic [11:0]         group_y;
  logic                group_line_first;
  logic                group_frame_first;
  logic                group_last_line;
  logic [11:0]         line_next;

  scmp_background_unpacker #(
    .LANES(LANES)
  ) u_unpacker (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .h_active(h_active),
    .v_active(v_active),
    .word_valid(background_valid),
    .word_data(background_data),
    .word_sof(background_sof),
    .word_pop(background_pop),
    .space_available(space_available),
    .crc_ready(crc_ready),
    .icons_ready(&line_ready),
    .reserve(reserve),
    .group_valid(group_valid),
    .group_pixels(group_pixels),
    .group_x(group_x),
    .group_y(group_y),
    .group_line_first(group_line_first),
    .group_frame_first(group_frame_first),
    .group_last_line(group_last_line),
    .line_next(line_next)
  );

  // tile CRC
  logic crc_mismatch;

  scmp_tile_crc #(
    .LANES(LANES)
  ) u_tile_crc (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .group_valid(group_valid),
    .group_pixels(group_pixels),
    .group_x(group_x),
    .group_y(group_y),
    .group_last_line(group_last_line),
    .ready(crc_ready),
    .reference_valid(side_valid & side_kind),
    .reference_data(side_data[36:0]),
    .reference_take(reference_take),
    .mismatch(crc_mismatch)
  );

  // icon requests
  logic [1:0]       icon_request;
  logic [1:0][5:0]  icon_row;
  logic [1:0]       icon_grant;
  logic [1:0]       icon_word;

  scmp_icon_request u_icon_request (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .request(icon_request),
    .request_row(icon_row),
    .grant(icon_grant),
    .word_valid(side_valid & !side_kind),
    .word_target(icon_word),
    .link_icon_request(link_icon_request),
    .link_icon_layer(link_icon_layer),
    .link_icon_row(link_icon_row)
  );

  // layers
  logic [1:0][30*LANES-1:0] layer_colour;
  logic [1:0][9*LANES-1:0]  layer_weight;
  logic [1:0][LANES-1:0]    layer_opaque;
  logic [1:0][LANES-1:0]    layer_clear;

  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    scmp_layer #(
      .LANES(LANES)
    ) u_layer (
      .clock(core_clk),
      .reset_n(core_rst_n),
      .enable(layer_enable[layer]),
      .position_x(layer_x[layer]),
      .position_y(layer_y[layer]),
      .width(layer_width[layer]),
      .height(layer_height[layer]),
      .colours(layer_colours[layer]),
      .alphas(layer_alphas[layer]),
      .line_next(line_next),
      .line_ready(line_ready[layer]),
      .request(icon_request[layer]),
      .request_row(icon_row[layer]),
      .grant(icon_grant[layer]),
      .word_valid(icon_word[layer]),
      .word_data(side_data),
      .group_valid(group_valid),
      .group_x(group_x),
      .group_y(group_y),
      .group_line_first(group_line_first),
      .colour(layer_colour[layer]),
      .weight(layer_weight[layer]),
      .opaque(layer_opaque[layer]),
      .clear(layer_clear[layer])
    );
  end

  // background to the blend
  logic [30*LANES-1:0] group_colours;
  logic [30*LANES-1:0] background;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_colour
    assign group_colours[30*lane +: 30] = group_pixels[32*lane +: 30];
  end

  scmp_delay_line #(
    .WIDTH(30 * LANES),
    .STAGES(LOOKUP_STAGES)
  ) u_background_delay (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .data_in(group_colours),
    .data_out(background)
  );

  // blend lanes
  logic [30*LANES-1:0] blended;
  logic [1:0][LANES-1:0] shown;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_blend
    logic [1:0] shown_lane;

    // layer 0 signs only where layer 1 is absent or fully transparent
    scmp_blend_lane #(
      .SIDEBAND(2)
    ) u_blend (
      .clock(core_clk),
      .background(background[30*lane +: 30]),
      .colour0(layer_colour[0][30*lane +: 30]),
      .weight0(layer_weight[0][9*lane +: 9]),
      .colour1(layer_colour[1][30*lane +: 30]),
      .weight1(layer_weight[1][9*lane +: 9]),
      .sideband_in({layer_opaque[1][lane], layer_opaque[0][lane] & layer_clear[1][lane]}),
      .result(blended[30*lane +: 30]),
      .sideband_out(shown_lane)
    );

    assign shown[0][lane] = shown_lane[0];
    assign shown[1][lane] = shown_lane[1];
  end

  // region signatures
  logic [1:0][31:0] region_signature;
  logic [1:0]       region_mismatch;

  for (genvar layer = 0; layer < 2; layer++) begin : g_region
    scmp_region_signature #(
      .LANES(LANES),
      .ALIGN(PIPELINE_STAGES - 1)
    ) u_region (
      .clock(core_clk),
      .reset_n(core_rst_n),
      .check_enable(layer_check[layer]),
      .x_first(region_x_first[layer]),
      .x_last(region_x_last[layer]),
      .y_first(region_y_first[layer]),
      .y_last(region_y_last[layer]),
      .reference(region_reference[layer]),
      .group_valid(group_valid),
      .group_x(group_x),
      .group_y(group_y),
      .colours(blended),
      .shown(shown[layer]),
      .signature(region_signature[layer]),
      .mismatch(region_mismatch[layer])
    );
  end

  // pixel FIFO
  logic        group_epoch;
  logic [3:0]  output_flags;
  logic        fifo_write_reset;
  logic        fifo_read_reset;
  logic        head_valid;
  logic [61:0] head_data;
  logic        head_pop;

  // epoch of the link head, registered alongside the unpacker's group
  always_ff @(posedge core_clk) begin
    group_epoch <= background_epoch;
  end

  scmp_delay_line #(
    .WIDTH(4),
    .STAGES(PIPELINE_STAGES),
    .RESET(1'b1)
  ) u_flag_delay (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .data_in({group_epoch, group_x[0], group_frame_first, group_valid}),
    .data_out(output_flags)
  );

  scmp_pixel_fifo #(
    .LANES(LANES),
    .DEPTH(16),
    .DRAIN(PIPELINE_STAGES + 8)
  ) u_pixel_fifo (
    .core_clock(core_clk),
    .core_reset_n(core_rst_n),
    .reserve(reserve),
    .space_available(space_available),
    .group_valid(output_flags[0]),
    .group_marker(output_flags[1]),
    .group_odd(output_flags[2]),
    .group_epoch(output_flags[3]),
    .group_pixels(blended),
    .write_reset(fifo_write_reset),
    .pixel_clock(pix_clk),
    .pixel_reset_n(pix_rst_n),
    .read_reset(fifo_read_reset),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(head_pop)
  );

  // display timing
  logic        run_pixel;
  logic [59:0] lane_pixel_next;
  logic        lane_de_next;
  logic        lane_hs_next;
  logic        lane_vs_next;
  logic        blank_toggle;
  logic        underflow_toggle;
  logic [15:0] underflow_count;
  logic        stopped_pixel;

  scmp_sync_bit u_run_sync (
    .clock(pix_clk),
    .reset_n(pix_rst_n),
    .data_in(channel_run),
    .data_out(run_pixel)
  );

  scmp_display_timing u_timing (
    .clock(pix_clk),
    .reset_n(pix_rst_n),
    .h_active(h_active),
    .h_blank(h_blank),
    .v_active(v_active),
    .v_blank(v_blank),
    .channel_run(run_pixel),
    .fifo_reset(fifo_read_reset),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(head_pop),
    .lane_pixel_next(lane_pixel_next),
    .lane_de_next(lane_de_next),
    .lane_hs_next(lane_hs_next),
    .lane_vs_next(lane_vs_next),
    .blank_toggle(blank_toggle),
    .underflow_toggle(underflow_toggle),
    .underflow_count(underflow_count),
    .stopped(stopped_pixel)
  );

  scmp_lane_output u_lane (
    .clock(pix_clk),
    .reset_n(pix_rst_n),
    .scan_enable(scan_en),
    .pixel_next(lane_pixel_next),
    .de_next(lane_de_next),
    .hs_next(lane_hs_next),
    .vs_next(lane_vs_next),
    .lane_pixel(lane_pixel),
    .lane_de(lane_de),
    .lane_hs(lane_hs),
    .lane_vs(lane_vs),
    .fwd_clk(fwd_clk)
  );

  // pixel events into the core clock
  logic blank_synced;
  logic blank_seen;
  logic underflow_synced;
  logic underflow_seen;

  scmp_sync_bit u_blank_sync (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .data_in(blank_toggle),
    .data_out(blank_synced)
  );

  scmp_sync_bit u_underflow_sync (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .data_in(underflow_toggle),
    .data_out(underflow_synced)
  );

  scmp_sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_stopped_sync (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .data_in(stopped_pixel),
    .data_out(channel_stopped)
  );

  // The pixel side clears its toggles while the FIFO is held in reset, and
  // the core side ignores them until that reset is over.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      blank_seen <= 1'b0;
      underflow_seen <= 1'b0;
      link_blank <= 1'b0;
    end else begin
      blank_seen <= blank_synced;
      underflow_seen <= underflow_synced;
      link_blank <= !fifo_write_reset & channel_run & (blank_synced != blank_seen);
    end
  end

  // The top stamps the frame-start word of each take with this value, the
  // blanking epoch that the take acted on.
  assign link_blank_epoch = blank_seen;

  // sticky faults
  logic fault_crc_flag;
  logic fault_region_flag;
  logic fault_underflow_flag;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fault_crc_flag <= 1'b0;
      fault_region_flag <= 1'b0;
      fault_underflow_flag <= 1'b0;
    end else begin
      fault_crc_flag <= fault_crc_flag | crc_mismatch;
      fault_region_flag <= fault_region_flag | (|region_mismatch);
      fault_underflow_flag <= fault_underflow_flag | (!fifo_write_reset & (underflow_synced != underflow_seen));
    end
  end

  // Each pin gets a copy flop that drives nothing else, so the flow can place
  // it at the pin. The flags also feed the station's synchronizers and cannot
  // sit there. The copy costs one cycle of the fault latency.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fault_crc <= 1'b0;
      fault_region <= 1'b0;
      fault_underflow <= 1'b0;
    end else begin
      fault_crc <= fault_crc_flag;
      fault_region <= fault_region_flag;
      fault_underflow <= fault_underflow_flag;
    end
  end

  // ring station
  scmp_channel_station u_station (
    .ring_clock(ring_clk),
    .ring_reset_n(ring_rst_n),
    .ring_station(ring_station),
    .ring_config_open(ring_config_open),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .layer_enable(layer_enable),
    .layer_check(layer_check),
    .layer_x(layer_x),
    .layer_y(layer_y),
    .layer_width(layer_width),
    .layer_height(layer_height),
    .layer_colours(layer_colours),
    .layer_alphas(layer_alphas),
    .region_x_first(region_x_first),
    .region_x_last(region_x_last),
    .region_y_first(region_y_first),
    .region_y_last(region_y_last),
    .region_reference(region_reference),
    .h_active(h_active),
    .h_blank(h_blank),
    .v_active(v_active),
    .v_blank(v_blank),
    .core_clock(core_clk),
    .core_reset_n(core_rst_n),
    .region_signature(region_signature),
    .fault_crc(fault_crc_flag),
    .fault_region(fault_region_flag),
    .fault_underflow(fault_underflow_flag),
    .channel_stopped(channel_stopped),
    .pixel_clock(pix_clk),
    .pixel_reset_n(pix_rst_n),
    .underflow_count(underflow_count)
  );

endmodule
