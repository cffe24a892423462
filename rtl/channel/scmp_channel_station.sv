// Ring station of one channel: layer, region and display timing registers
// Configuration registers take writes only while the top reports the
// channel stopped. After a ring reset they keep their values until the
// channel is stopped, and are then cleared to their reset values once, so a
// draining channel never sees them change. The read-only fields come from
// the core and pixel clocks through synchronizers.
module scmp_channel_station (
  input  logic              ring_clock,
  input  logic              ring_reset_n,
  input  logic [2:0]        ring_station,
  input  logic              ring_config_open,

  input  logic [7:0]        ring_in_data,
  input  logic              ring_in_valid,
  input  logic              ring_in_sop,
  output logic [7:0]        ring_out_data,
  output logic              ring_out_valid,
  output logic              ring_out_sop,

  output logic [1:0]        layer_enable,
  output logic [1:0]        layer_check,
  output logic [1:0][11:0]  layer_x,
  output logic [1:0][11:0]  layer_y,
  output logic [1:0][6:0]   layer_width,
  output logic [1:0][6:0]   layer_height,
  output logic [1:0][119:0] layer_colours,
  output logic [1:0][31:0]  layer_alphas,
  output logic [1:0][11:0]  region_x_first,
  output logic [1:0][11:0]  region_x_last,
  output logic [1:0][11:0]  region_y_first,
  output logic [1:0][11:0]  region_y_last,
  output logic [1:0][31:0]  region_reference,
  output logic [10:0]       h_active,
  output logic [23:0]       h_blank,
  output logic [11:0]       v_active,
  output logic [23:0]       v_blank,

  input  logic              core_clock,
  input  logic              core_reset_n,
  input  logic [1:0][31:0]  region_signature,
  input  logic              fault_crc,
  input  logic              fault_region,
  input  logic              fault_underflow,
  input  logic              channel_stopped,

  input  logic              pixel_clock,
  input  logic              pixel_reset_n,
  input  logic [15:0]       underflow_count
);

  localparam logic [7:0] ADDRESS_H_ACTIVE = 8'h20;
  localparam logic [7:0] ADDRESS_H_BLANK = 8'h21;
  localparam logic [7:0] ADDRESS_V_ACTIVE = 8'h22;
  localparam logic [7:0] ADDRESS_V_BLANK = 8'h23;
  localparam logic [7:0] ADDRESS_STATUS = 8'h24;

  logic [7:0]  address;
  logic [31:0] read_data;
  logic        address_known;
  logic        write_allowed;
  logic        write_valid;
  logic [31:0] write_data;

  scmp_ring_node u_node (
    .clock(ring_clock),
    .reset_n(ring_reset_n),
    .station(ring_station),
    .in_data(ring_in_data),
    .in_valid(ring_in_valid),
    .in_sop(ring_in_sop),
    .out_data(ring_out_data),
    .out_valid(ring_out_valid),
    .out_sop(ring_out_sop),
    .address(address),
    .read_data(read_data),
    .address_known(address_known),
    .write_allowed(write_allowed),
    .write_valid(write_valid),
    .write_data(write_data)
  );

  // address decode
  logic       layer_address;
  logic       layer_index;
  logic [3:0] layer_offset;
  logic       read_only;

  assign layer_address = (address[7:5] == 3'd0) & (address[3:0] <= 4'hB);
  assign layer_index = address[4];
  assign layer_offset = address[3:0];
  assign address_known = layer_address | ((address >= ADDRESS_H_ACTIVE) & (address <= ADDRESS_STATUS));
  assign read_only = (layer_address & (layer_offset == 4'hB)) | (address == ADDRESS_STATUS);
  assign write_allowed = ring_config_open | read_only;

  // read-only fields
  logic [1:0][31:0] signature_ring;
  logic [15:0]      underflow_ring;
  logic             fault_crc_ring;
  logic             fault_region_ring;
  logic             fault_underflow_ring;
  logic             stopped_ring;
  logic [31:0]      status;

  for (genvar layer = 0; layer < 2; layer++) begin : g_signature
    scmp_sync_bus #(
      .WIDTH(32)
    ) u_signature_sync (
      .source_clock(core_clock),
      .source_reset_n(core_reset_n),
      .source_data(region_signature[layer]),
      .source_busy(),
      .destination_clock(ring_clock),
      .destination_reset_n(ring_reset_n),
      .destination_data(signature_ring[layer])
    );
  end

  scmp_sync_bus #(
    .WIDTH(16)
  ) u_underflow_sync (
    .source_clock(pixel_clock),
    .source_reset_n(pixel_reset_n),
    .source_data(underflow_count),
    .source_busy(),
    .destination_clock(ring_clock),
    .destination_reset_n(ring_reset_n),
    .destination_data(underflow_ring)
  );

  scmp_sync_bit u_fault_crc_sync (
    .clock(ring_clock),
    .reset_n(ring_reset_n),
    .data_in(fault_crc),
    .data_out(fault_crc_ring)
  );

  scmp_sync_bit u_fault_region_sync (
    .clock(ring_clock),
    .reset_n(ring_reset_n),
    .data_in(fault_region),
    .data_out(fault_region_ring)
  );

  scmp_sync_bit u_fault_underflow_sync (
    .clock(ring_clock),
    .reset_n(ring_reset_n),
    .data_in(fault_underflow),
    .data_out(fault_underflow_ring)
  );

  scmp_sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_stopped_sync (
    .clock(ring_clock),
    .reset_n(ring_reset_n),
    .data_in(channel_stopped),
    .data_out(stopped_ring)
  );

  assign status = {12'd0, stopped_ring, fault_underflow_ring, fault_region_ring, fault_crc_ring, underflow_ring};

  // register read
  always_comb begin
    read_data = 32'h0;
    if (layer_address) begin
      case (layer_offset)
        4'h0: read_data = {30'd0, layer_check[layer_index], layer_enable[layer_index]};
        4'h1: read_data = {4'd0, layer_y[layer_index], 4'd0, layer_x[layer_index]};
        4'h2: read_data = {9'd0, layer_height[layer_index], 9'd0, layer_width[layer_index]};
        4'h3: read_data = {2'd0, layer_colours[layer_index][29:0]};
        4'h4: read_data = {2'd0, layer_colours[layer_index][59:30]};
        4'h5: read_data = {2'd0, layer_colours[layer_index][89:60]};
        4'h6: read_data = {2'd0, layer_colours[layer_index][119:90]};
        4'h7: read_data = layer_alphas[layer_index];
        4'h8: read_data = {4'd0, region_x_last[layer_index], 4'd0, region_x_first[layer_index]};
        4'h9: read_data = {4'd0, region_y_last[layer_index], 4'd0, region_y_first[layer_index]};
        4'hA: read_data = region_reference[layer_index];
        default: read_data = signature_ring[layer_index];
      endcase
    end else begin
      case (address)
        ADDRESS_H_ACTIVE: read_data = {21'd0, h_active};
        ADDRESS_H_BLANK: read_data = {8'd0, h_blank};
        ADDRESS_V_ACTIVE: read_data = {20'd0, v_active};
        ADDRESS_V_BLANK: read_data = {8'd0, v_blank};
        ADDRESS_STATUS: read_data = status;
        default: read_data = 32'h0;
      endcase
    end
  end

  // clear after ring reset
  logic clear_pending;
  logic clear;

  assign clear = clear_pending & ring_config_open;

  always_ff @(posedge ring_clock) begin
    if (!ring_reset_n) begin
      clear_pending <= 1'b1;
    end else if (ring_config_open) begin
      clear_pending <= 1'b0;
    end
  end

  // configuration registers, no reset of their own: see clear_pending
  always_ff @(posedge ring_clock) begin
    if (clear) begin
      layer_enable <= 2'b00;
      layer_check <= 2'b00;
      layer_x <= '0;
      layer_y <= '0;
      layer_width <= {7'd64, 7'd64};
      layer_height <= {7'd64, 7'd64};
      layer_colours <= '0;
      layer_alphas <= '0;
      region_x_first <= '0;
      region_x_last <= '0;
      region_y_first <= '0;
      region_y_last <= '0;
      region_reference <= '0;
      h_active <= 11'd1920;
      h_blank <= 24'h942C58;
      v_active <= 12'd2160;
      v_blank <= 24'h480A08;
    end
    if (write_valid && layer_address) begin
      case (layer_offset)
        4'h0: begin
          layer_enable[layer_index] <= write_data[0];
          layer_check[layer_index] <= write_data[1];
        end
        4'h1: begin
          layer_x[layer_index] <= write_data[11:0];
          layer_y[layer_index] <= write_data[27:16];
        end
        4'h2: begin
          layer_width[layer_index] <= write_data[6:0];
          layer_height[layer_index] <= write_data[22:16];
        end
        4'h3: layer_colours[layer_index][29:0] <= write_data[29:0];
        4'h4: layer_colours[layer_index][59:30] <= write_data[29:0];
        4'h5: layer_colours[layer_index][89:60] <= write_data[29:0];
        4'h6: layer_colours[layer_index][119:90] <= write_data[29:0];
        4'h7: layer_alphas[layer_index] <= write_data;
        4'h8: begin
          region_x_first[layer_index] <= write_data[11:0];
          region_x_last[layer_index] <= write_data[27:16];
        end
        4'h9: begin
          region_y_first[layer_index] <= write_data[11:0];
          region_y_last[layer_index] <= write_data[27:16];
        end
        4'hA: region_reference[layer_index] <= write_data;
        default: begin
        end
      endcase
    end
    if (write_valid) begin
      case (address)
        ADDRESS_H_ACTIVE: h_active <= write_data[10:0];
        ADDRESS_H_BLANK: h_blank <= write_data[23:0];
        ADDRESS_V_ACTIVE: v_active <= write_data[11:0];
        ADDRESS_V_BLANK: v_blank <= write_data[23:0];
        default: begin
        end
      endcase
    end
  end

endmodule
