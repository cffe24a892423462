// Display timing and frame selection on the pixel clock
// Line and frame phases run from the H_ and V_ registers. At a frame's first
// active cycle the frame is shown if the FIFO head is the frame-start entry of
// the take at this frame's blanking, and its entries are then taken one per
// active cycle. An empty FIFO during a shown frame is an underflow: it is
// counted and the rest of the frame is blank. While no frame is shown every
// entry is discarded, except that frame-start entry, which waits at the head
// through vertical blanking.
module scmp_display_timing (
  input  logic        clock,
  input  logic        reset_n,

  input  logic [10:0] h_active,
  input  logic [23:0] h_blank,
  input  logic [11:0] v_active,
  input  logic [23:0] v_blank,
  input  logic        channel_run,

  input  logic        fifo_reset,
  input  logic        head_valid,
  input  logic [61:0] head_data,
  output logic        pop,

  output logic [59:0] lane_pixel_next,
  output logic        lane_de_next,
  output logic        lane_hs_next,
  output logic        lane_vs_next,

  output logic        blank_toggle,
  output logic        underflow_toggle,
  output logic [15:0] underflow_count,
  output logic        stopped
);

  typedef enum logic [1:0] {
    PHASE_ACTIVE,
    PHASE_FRONT,
    PHASE_SYNC,
    PHASE_BACK
  } phase_t;

  // The H_ and V_ registers live on the ring clock and change only while the
  // channel is stopped, so they are used here as static values.
  phase_t      h_phase;
  phase_t      v_phase;
  logic [10:0] h_count;
  logic [11:0] v_count;
  logic        line_first_cycle;
  logic        frame_first_line;

  logic        h_phase_end;
  logic        line_end;
  logic        v_phase_end;
  logic [10:0] h_length_next;
  logic [11:0] v_length_next;

  assign h_phase_end = h_count == 11'd0;
  assign line_end = (h_phase == PHASE_BACK) & h_phase_end;
  assign v_phase_end = v_count == 12'd0;

  always_comb begin
    case (h_phase)
      PHASE_ACTIVE: h_length_next = {3'd0, h_blank[7:0]} - 11'd1;
      PHASE_FRONT: h_length_next = {3'd0, h_blank[15:8]} - 11'd1;
      PHASE_SYNC: h_length_next = {3'd0, h_blank[23:16]} - 11'd1;
      default: h_length_next = h_active - 11'd1;
    endcase
    case (v_phase)
      PHASE_ACTIVE: v_length_next = {4'd0, v_blank[7:0]} - 12'd1;
      PHASE_FRONT: v_length_next = {4'd0, v_blank[15:8]} - 12'd1;
      PHASE_SYNC: v_length_next = {4'd0, v_blank[23:16]} - 12'd1;
      default: v_length_next = v_active - 12'd1;
    endcase
  end

  // line and frame counters
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      h_phase <= PHASE_ACTIVE;
      h_count <= h_active - 11'd1;
      v_phase <= PHASE_ACTIVE;
      v_count <= v_active - 12'd1;
      line_first_cycle <= 1'b1;
      frame_first_line <= 1'b1;
    end else begin
      line_first_cycle <= line_end;
      if (h_phase_end) begin
        h_phase <= phase_t'(h_phase + 2'd1);
        h_count <= h_length_next;
      end else begin
        h_count <= h_count - 11'd1;
      end
      if (line_end) begin
        frame_first_line <= (v_phase == PHASE_BACK) & v_phase_end;
        if (v_phase_end) begin
          v_phase <= phase_t'(v_phase + 2'd1);
          v_count <= v_length_next;
        end else begin
          v_count <= v_count - 12'd1;
        end
      end
    end
  end

  // frame selection
  logic active;
  logic frame_start;
  logic frame_last;
  logic run;
  logic showing;
  logic show_now;
  logic underflow;
  logic head_marker;
  logic head_epoch;
  logic head_frame;
  logic head_wait;

  assign active = (h_phase == PHASE_ACTIVE) & (v_phase == PHASE_ACTIVE);
  assign frame_start = active & line_first_cycle & frame_first_line;
  assign frame_last = active & h_phase_end & v_phase_end;
  assign run = channel_run & !fifo_reset;
  assign head_marker = head_data[60];
  assign head_epoch = head_data[61];

  // The core side takes a frame buffer at each blanking that blank_toggle
  // marks, and stamps the frame-start entry of that take with the toggle's
  // value. An entry of an earlier take, or one that comes after its frame's
  // first active cycle, is never shown.
  assign head_frame = head_marker & (head_epoch == blank_toggle);
  assign head_wait = head_frame & (v_phase != PHASE_ACTIVE);

  always_comb begin
    show_now = 1'b0;
    underflow = 1'b0;
    pop = 1'b0;
    if (run && frame_start) begin
      show_now = head_valid & head_frame;
      pop = head_valid;
    end else if (run && showing && active) begin
      show_now = head_valid;
      underflow = !head_valid;
      pop = head_valid;
    end else if (!showing) begin
      pop = head_valid & !head_wait;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || fifo_reset || !channel_run) begin
      showing <= 1'b0;
    end else if (frame_start) begin
      showing <= show_now & !frame_last;
    end else if (underflow || frame_last) begin
      showing <= 1'b0;
    end
  end

  // lane values
  assign lane_pixel_next = show_now ? head_data[59:0] : 60'd0;
  assign lane_de_next = show_now;
  assign lane_hs_next = h_phase == PHASE_SYNC;
  assign lane_vs_next = v_phase == PHASE_SYNC;

  // events towards the core
  always_ff @(posedge clock) begin
    if (!reset_n || fifo_reset) begin
      blank_toggle <= 1'b0;
      underflow_toggle <= 1'b0;
    end else begin
      if (line_end && v_phase == PHASE_ACTIVE && v_phase_end && channel_run) begin
        blank_toggle <= !blank_toggle;
      end
      if (underflow) begin
        underflow_toggle <= !underflow_toggle;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      underflow_count <= 16'd0;
      stopped <= 1'b1;
    end else begin
      if (underflow && underflow_count != 16'hFFFF) begin
        underflow_count <= underflow_count + 16'd1;
      end
      stopped <= !channel_run;
    end
  end

endmodule
