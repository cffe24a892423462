// Signature of one layer's safety region over the blended output
// Region membership is decided from the raster position as a group enters
// the layers, then delayed to meet the blended pixels. Each cycle the CRC
// absorbs the values of the group's lanes that lie in the region, which are
// contiguous: their data terms are summed in one stage, and the loop only
// advances the state by the number of values taken.
module scmp_region_signature
  import scmp_pkg::*;
  import scmp_channel_pkg::*;
#(
  parameter int LANES = BLEND_LANES,
  parameter int ALIGN = 7
) (
  input  logic                clock,
  input  logic                reset_n,

  input  logic                check_enable,
  input  logic [11:0]         x_first,
  input  logic [11:0]         x_last,
  input  logic [11:0]         y_first,
  input  logic [11:0]         y_last,
  input  logic [31:0]         reference,

  input  logic                group_valid,
  input  logic [11:0]         group_x,
  input  logic [11:0]         group_y,

  input  logic [30*LANES-1:0] colours,
  input  logic [LANES-1:0]    shown,

  output logic [31:0]         signature,
  output logic                mismatch
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int COUNT_BITS = $clog2(LANES + 1);

  function automatic logic [COUNT_BITS-1:0] count_ones(input logic [LANES-1:0] bits);
    logic [COUNT_BITS-1:0] count;
    count = '0;
    for (int index = 0; index < LANES; index++) begin
      count = count + COUNT_BITS'(bits[index]);
    end
    return count;
  endfunction

  // membership
  logic             in_y;
  logic [LANES-1:0] lane_inside;
  logic [LANES-1:0] lane_first;
  logic [LANES-1:0] lane_last;
  logic [LANES+1:0] member;
  logic [LANES+1:0] member_aligned;

  // Every region register is static while the channel runs, see the ring
  // station; they are read here without synchronization.
  assign in_y = (group_y >= y_first) & (group_y <= y_last);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_member
    logic [11:0] lane_x;

    if (LANES == 1) begin : g_single
      assign lane_x = group_x;
    end else begin : g_multiple
      assign lane_x = {group_x[11:LANE_BITS], LANE_BITS'(lane)};
    end

    assign lane_inside[lane] = group_valid & in_y & (lane_x >= x_first) & (lane_x <= x_last);
    assign lane_first[lane] = lane_x == x_first;
    assign lane_last[lane] = lane_x == x_last;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      member <= '0;
    end else begin
      member[LANES-1:0] <= lane_inside;
      member[LANES] <= group_valid & (group_y == y_first) & (|lane_first);
      member[LANES+1] <= group_valid & (group_y == y_last) & (|lane_last);
    end
  end

  scmp_delay_line #(
    .WIDTH(LANES + 2),
    .STAGES(ALIGN),
    .RESET(1'b1)
  ) u_align (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(member),
    .data_out(member_aligned)
  );

  // data terms
  logic [31:0]           term [LANES];
  logic [31:0]           term_sum;
  logic [31:0]           data_sum;
  logic [COUNT_BITS-1:0] taken;
  logic                  start;
  logic                  finish;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_term
    logic [31:0]           value;
    logic [31:0]           option [LANES-lane];
    logic [COUNT_BITS-1:0] after;

    assign value = shown[lane] ? {2'b00, colours[30*lane +: 30]} : REGION_BLANK;

    if (lane == LANES - 1) begin : g_final
      assign after = '0;
    end else begin : g_inner
      assign after = count_ones(member_aligned[LANES-1:0] >> (lane + 1));
    end

    for (genvar trailing = 0; trailing < LANES - lane; trailing++) begin : g_option
      localparam crc_matrix32_t MATRIX = crc_value_matrix(trailing);
      assign option[trailing] = crc_apply32(MATRIX, value);
    end

    always_comb begin
      term[lane] = 32'h0;
      for (int trailing = 0; trailing < LANES - lane; trailing++) begin
        if (member_aligned[lane] && after == COUNT_BITS'(trailing)) begin
          term[lane] = option[trailing];
        end
      end
    end
  end

  always_comb begin
    term_sum = 32'h0;
    for (int lane = 0; lane < LANES; lane++) begin
      term_sum = term_sum ^ term[lane];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      taken <= '0;
      start <= 1'b0;
      finish <= 1'b0;
    end else begin
      taken <= count_ones(member_aligned[LANES-1:0]);
      start <= member_aligned[LANES];
      finish <= member_aligned[LANES+1];
    end
  end

  always_ff @(posedge clock) begin
    data_sum <= term_sum;
  end

  // absorb loop
  logic [31:0] state;
  logic [31:0] advanced [LANES+1];
  logic [31:0] restarted [LANES+1];
  logic [31:0] state_next;
  logic        closing;

  assign advanced[0] = state;
  assign restarted[0] = CRC_INITIAL;

  for (genvar count = 1; count <= LANES; count++) begin : g_advance
    localparam crc_matrix32_t MATRIX = crc_state_matrix(count);
    assign advanced[count] = crc_apply32(MATRIX, state);
    assign restarted[count] = crc_initial_shifted(count);
  end

  assign state_next = (start ? restarted[taken] : advanced[taken]) ^ data_sum;

  always_ff @(posedge clock) begin
    state <= state_next;
  end

  // close and compare
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      closing <= 1'b0;
      signature <= 32'h0;
    end else begin
      closing <= finish;
      if (closing) begin
        signature <= ~state;
      end
    end
  end

  assign mismatch = closing & check_enable & (~state != reference);

endmodule
