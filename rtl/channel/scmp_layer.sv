// Telltale layer: icon row buffers and palette lookup for LANES pixels a cycle
// The front row buffer serves the line in the pipeline and the back buffer is
// loaded over the side link with the row of the next line. The buffers swap
// as the first group of a line passes the first lookup stage, so the groups
// of the previous line still in the second stage keep their row.
module scmp_layer
  import scmp_pkg::*;
#(
  parameter int LANES = BLEND_LANES
) (
  input  logic                clock,
  input  logic                reset_n,

  input  logic                enable,
  input  logic [11:0]         position_x,
  input  logic [11:0]         position_y,
  input  logic [6:0]          width,
  input  logic [6:0]          height,
  input  logic [119:0]        colours,
  input  logic [31:0]         alphas,

  input  logic [11:0]         line_next,
  output logic                line_ready,
  output logic                request,
  output logic [5:0]          request_row,
  input  logic                grant,
  input  logic                word_valid,
  input  logic [63:0]         word_data,

  input  logic                group_valid,
  input  logic [11:0]         group_x,
  input  logic [11:0]         group_y,
  input  logic                group_line_first,

  output logic [30*LANES-1:0] colour,
  output logic [9*LANES-1:0]  weight,
  output logic [LANES-1:0]    opaque,
  output logic [LANES-1:0]    clear
);

  localparam int LANE_BITS = $clog2(LANES);

  // The layer registers come from the ring station and change only while the
  // channel is stopped, so the derived values below are static copies.
  logic [12:0] x_last;
  logic [12:0] y_last;
  logic [8:0]  entry_weight [4];
  logic [3:0]  entry_opaque;
  logic [3:0]  entry_transparent;

  always_ff @(posedge clock) begin
    x_last <= {1'b0, position_x} + {6'd0, width} - 13'd1;
    y_last <= {1'b0, position_y} + {6'd0, height} - 13'd1;
    for (int entry = 0; entry < 4; entry++) begin
      entry_weight[entry] <= {1'b0, alphas[8*entry +: 8]} + {8'd0, alphas[8*entry+7]};
      entry_opaque[entry] <= alphas[8*entry +: 8] == 8'hFF;
      entry_transparent[entry] <= alphas[8*entry +: 8] == 8'h00;
    end
  end

  // back buffer load
  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_REQUEST,
    LOAD_LOW,
    LOAD_HIGH
  } load_state_t;

  load_state_t load_state;
  logic [127:0] back_row;
  logic [127:0] front_row;
  logic [11:0]  back_tag;
  logic         back_valid;
  logic         next_needed;
  logic         swap;

  assign next_needed = enable & (line_next >= position_y) & ({1'b0, line_next} <= y_last);
  assign line_ready = back_valid & (back_tag == line_next);
  assign swap = group_valid & group_line_first;
  assign request = load_state == LOAD_REQUEST;

  // The back row is held in the swap cycle, so the load for the next line
  // starts only after it has moved to the front.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      load_state <= LOAD_IDLE;
      back_valid <= 1'b0;
      back_tag <= 12'd0;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (!line_ready && !swap) begin
            back_tag <= line_next;
            back_valid <= !next_needed;
            if (next_needed) begin
              load_state <= LOAD_REQUEST;
            end
          end
        end
        LOAD_REQUEST: begin
          if (grant) begin
            load_state <= LOAD_LOW;
          end
        end
        LOAD_LOW: begin
          if (word_valid) begin
            load_state <= LOAD_HIGH;
          end
        end
        default: begin
          if (word_valid) begin
            load_state <= LOAD_IDLE;
            back_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (load_state == LOAD_IDLE) begin
      request_row <= 6'(line_next - position_y);
    end
    if (word_valid && load_state == LOAD_LOW) begin
      back_row[63:0] <= word_data;
    end
    if (word_valid && load_state == LOAD_HIGH) begin
      back_row[127:64] <= word_data;
    end
    if (swap) begin
      front_row <= back_row;
    end
  end

  // lookup, stage 1: position
  logic                in_y;
  logic [LANES-1:0]    present_first;
  logic [5:0]          column_first [LANES];

  assign in_y = enable & (group_y >= position_y) & ({1'b0, group_y} <= y_last);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_position
    logic [11:0] lane_x;
    logic        in_x;

    if (LANES == 1) begin : g_single
      assign lane_x = group_x;
    end else begin : g_multiple
      assign lane_x = {group_x[11:LANE_BITS], LANE_BITS'(lane)};
    end

    assign in_x = (lane_x >= position_x) & ({1'b0, lane_x} <= x_last);

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        present_first[lane] <= 1'b0;
      end else begin
        present_first[lane] <= group_valid & in_y & in_x;
      end
    end

    always_ff @(posedge clock) begin
      column_first[lane] <= lane_x[5:0] - position_x[5:0];
    end
  end

  // lookup, stage 2: icon pixel and palette
  for (genvar lane = 0; lane < LANES; lane++) begin : g_palette
    logic [1:0] index;

    assign index = front_row[2*column_first[lane] +: 2];

    always_ff @(posedge clock) begin
      if (present_first[lane]) begin
        colour[30*lane +: 30] <= colours[30*index +: 30];
        weight[9*lane +: 9] <= entry_weight[index];
        opaque[lane] <= entry_opaque[index];
        clear[lane] <= entry_transparent[index];
      end else begin
        colour[30*lane +: 30] <= 30'd0;
        weight[9*lane +: 9] <= 9'd0;
        opaque[lane] <= 1'b0;
        clear[lane] <= 1'b1;
      end
    end
  end

endmodule
