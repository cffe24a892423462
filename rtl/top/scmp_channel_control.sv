// Enable, run, drain and restart of one channel.
// A disable or a pixel reset first blanks the lane and waits for the partition's
// acknowledgement, then drains the channel's memory traffic, then holds the channel
// in reset with its clocks running until the pixel side has seen the reset. The
// channel stays in reset while stopped, so every enable starts from reset, and the
// enable holds the reset a few more cycles with the clocks open before running.
module scmp_channel_control (
  input  logic       clock,
  input  logic       clock_ungated,
  input  logic       core_reset_n,

  // requests
  input  logic       ring_enable,
  input  logic       pixel_reset_active,
  input  logic       pixel_parked,

  // partition
  input  logic       channel_stopped,
  input  logic       link_blank,
  output logic       channel_run,
  output logic       partition_core_reset_n,

  // memory path
  input  logic       channel_idle,
  output logic       channel_active,
  output logic       channel_drain,
  output logic       channel_reset,
  output logic       blank_take,

  // clocks and status
  output logic       clock_request,
  output logic       pixel_wake,
  output logic       stopped,
  output logic       running,

  // faults held until the next enable
  input  logic [4:0] fault_in,
  output logic [4:0] fault_out,
  output logic [4:0] fault_status
);

  localparam int HOLD_CYCLES = 4;

  typedef enum logic [2:0] {
    STATE_STOPPED,
    STATE_START,
    STATE_RUN,
    STATE_HALT,
    STATE_DRAIN,
    STATE_RESET
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [2:0] hold_count;
  logic       hold_done;
  logic       enable_core;
  logic       start_request;
  logic       stop_request;
  logic       pixel_parked_core;
  logic       blank_seen;
  logic       enable_dropped;
  logic [4:0] fault_held;

  // requests on the ungated leaf, since they must open the gate
  // ENABLE is a ring register, so it is synchronized.
  scmp_sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_enable_sync (
    .clock(clock_ungated),
    .reset_n(core_reset_n),
    .data_in(ring_enable),
    .data_out(enable_core)
  );

  assign start_request = enable_core & ~pixel_reset_active;
  assign stop_request = ~start_request;

  // pixel side parked in reset
  scmp_sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_parked_sync (
    .clock(clock),
    .reset_n(core_reset_n),
    .data_in(pixel_parked),
    .data_out(pixel_parked_core)
  );

  // sequence
  assign hold_done = (hold_count == 3'(HOLD_CYCLES - 1));

  always_comb begin
    state_next = state;
    case (state)
      STATE_STOPPED: begin
        if (start_request && pixel_parked_core) begin
          state_next = STATE_START;
        end
      end
      STATE_START: begin
        // The pixel gate reopens on the wake request while the channel reset is
        // still held, so the pixel side is reset again with the configuration
        // written while it was stopped. The start waited for the park, so the
        // gate's opening is seen here and not a stale open gate.
        if (stop_request) begin
          state_next = STATE_STOPPED;
        end else if (hold_done && !pixel_parked_core) begin
          state_next = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (stop_request) begin
          state_next = STATE_HALT;
        end
      end
      STATE_HALT: begin
        // A pixel side in reset is blank already and its clock may be stopped.
        if (channel_stopped || pixel_reset_active) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (channel_idle) begin
          state_next = STATE_RESET;
        end
      end
      STATE_RESET: begin
        if (hold_done && (pixel_parked_core || pixel_reset_active)) begin
          state_next = STATE_STOPPED;
        end
      end
      default: begin
        state_next = STATE_STOPPED;
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      state <= STATE_STOPPED;
      hold_count <= 3'd0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        hold_count <= 3'd0;
      end else if (!hold_done) begin
        hold_count <= hold_count + 3'd1;
      end
    end
  end

  // outputs from flops
  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      channel_run <= 1'b0;
      channel_active <= 1'b0;
      channel_drain <= 1'b0;
      channel_reset <= 1'b1;
      pixel_wake <= 1'b0;
      stopped <= 1'b1;
      running <= 1'b0;
    end else begin
      channel_run <= (state_next == STATE_RUN);
      channel_active <= (state_next == STATE_RUN) || (state_next == STATE_HALT);
      channel_drain <= (state_next == STATE_DRAIN);
      channel_reset <= (state_next == STATE_STOPPED) || (state_next == STATE_START) || (state_next == STATE_RESET);
      pixel_wake <= (state_next != STATE_STOPPED) && (state_next != STATE_RESET);
      stopped <= (state_next == STATE_STOPPED);
      running <= (state_next == STATE_RUN);
    end
  end

  assign partition_core_reset_n = ~channel_reset;

  // The gate opens on a start request already, so that the first edge after
  // it reaches the sequence.
  assign clock_request = (state != STATE_STOPPED) | start_request;

  // start of blanking, taken only while running
  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      blank_seen <= 1'b0;
    end else begin
      blank_seen <= link_blank;
    end
  end

  assign blank_take = blank_seen & channel_run;

  // ENABLE seen at 0 since the channel last ran
  // This flop sits on the ungated leaf, because a disable and enable of a
  // stopped channel can pass while its gate is closed.
  always_ff @(posedge clock_ungated) begin
    if (!core_reset_n) begin
      enable_dropped <= 1'b1;
    end else if (!enable_core) begin
      enable_dropped <= 1'b1;
    end else if (state == STATE_RUN) begin
      enable_dropped <= 1'b0;
    end
  end

  // Faults stay visible through the stop, whose reset clears them at their
  // source, and clear only on a start that follows a disable. A restart after
  // a pixel reset keeps them.
  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      fault_held <= 5'd0;
    end else if (state == STATE_START && enable_dropped) begin
      fault_held <= 5'd0;
    end else begin
      fault_held <= fault_held | fault_in;
    end
  end

  // The pins take the fault in the cycle it arrives. The ring station's
  // synchronizers take the register alone, since an OR of two flops can
  // glitch low as one rises and the other falls.
  assign fault_out = fault_held | fault_in;
  assign fault_status = fault_held;

endmodule
