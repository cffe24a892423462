// Buffer manager of one channel: the states of its two frame buffers, the
// write bursts it still waits for, and the take at each start of blanking.
// A frame goes into the buffer that is not shown (buffer 0 when none is),
// and is dropped when that buffer is complete or ready. A complete buffer
// settles once its last CRC store is done and no burst is outstanding, as
// ready, or as free when one of its responses was an error.
module scmp_buffer_manager (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        channel_reset,

  // write-back
  input  logic        frame_start,
  output logic        frame_start_done,
  output logic        frame_start_granted,
  output logic        frame_start_buffer,
  input  logic        frame_end,
  input  logic        frame_end_buffer,
  input  logic        burst_counted,
  input  logic        write_response,
  input  logic        write_error,
  input  logic        store_done_last,

  // display and re-fetch
  input  logic        blank_take,
  input  logic        read_outstanding,
  input  logic        read_error,
  output logic        read_hold,
  output logic        read_start,
  output logic        read_buffer,

  // status
  output logic        write_outstanding,
  output logic        fault_memory,
  output logic [15:0] buffer_status
);

  typedef enum logic [2:0] {
    BUFFER_FREE = 3'd0,
    BUFFER_WRITING = 3'd1,
    BUFFER_COMPLETE = 3'd2,
    BUFFER_READY = 3'd3,
    BUFFER_SHOWN = 3'd4
  } buffer_state_t;

  buffer_state_t [1:0] state;
  buffer_state_t [1:0] settled;
  buffer_state_t [1:0] taken;
  buffer_state_t [1:0] started;

  logic [5:0] outstanding;
  logic       last_crc;
  logic       bad;
  logic       take_pending;
  logic       take_now;
  logic       first_take_seen;
  logic [7:0] frames_dropped;

  logic       settle_now;
  logic       ready_exists;
  logic       ready_index;
  logic       shown_exists;
  logic       shown_index;
  logic       target;
  logic       target_open;
  logic       grant;

  // complete buffer settles
  assign settle_now = (outstanding == 6'd0) & last_crc;

  always_comb begin
    settled = state;
    for (int index = 0; index < 2; index++) begin
      if (state[index] == BUFFER_COMPLETE && settle_now) begin
        settled[index] = bad ? BUFFER_FREE : BUFFER_READY;
      end
    end
  end

  // blanking take, once no read of the channel is in flight
  assign take_now = take_pending & ~read_outstanding;

  always_comb begin
    ready_exists = 1'b0;
    ready_index = 1'b0;
    shown_exists = 1'b0;
    shown_index = 1'b0;
    for (int index = 1; index >= 0; index--) begin
      if (settled[index] == BUFFER_READY) begin
        ready_exists = 1'b1;
        ready_index = 1'(index);
      end
      if (settled[index] == BUFFER_SHOWN) begin
        shown_exists = 1'b1;
        shown_index = 1'(index);
      end
    end

    taken = settled;
    if (take_now && ready_exists) begin
      taken[ready_index] = BUFFER_SHOWN;
      if (shown_exists) begin
        taken[shown_index] = BUFFER_FREE;
      end
    end
  end

  // frame start, chosen from the state after the take
  always_comb begin
    target = 1'b0;
    for (int index = 0; index < 2; index++) begin
      if (taken[index] == BUFFER_SHOWN) begin
        target = ~1'(index);
      end
    end
    target_open = (taken[target] == BUFFER_FREE) | (taken[target] == BUFFER_WRITING);
    grant = frame_start & target_open & (first_take_seen | take_now);

    started = taken;
    if (grant) begin
      started[target] = BUFFER_WRITING;
    end
    if (frame_end && started[frame_end_buffer] == BUFFER_WRITING) begin
      started[frame_end_buffer] = BUFFER_COMPLETE;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || channel_reset) begin
      state <= {BUFFER_FREE, BUFFER_FREE};
      last_crc <= 1'b0;
      bad <= 1'b0;
      take_pending <= 1'b0;
      first_take_seen <= 1'b0;
      frames_dropped <= 8'd0;
      fault_memory <= 1'b0;
      read_start <= 1'b0;
    end else begin
      state <= started;

      if (grant) begin
        last_crc <= 1'b0;
      end else if (store_done_last) begin
        last_crc <= 1'b1;
      end

      // the bad mark lasts until its buffer is freed
      if (write_error) begin
        bad <= 1'b1;
      end else if (settle_now && (state[0] == BUFFER_COMPLETE || state[1] == BUFFER_COMPLETE)) begin
        bad <= 1'b0;
      end

      if (blank_take) begin
        take_pending <= 1'b1;
      end else if (take_now) begin
        take_pending <= 1'b0;
      end
      if (take_now) begin
        first_take_seen <= 1'b1;
      end

      if (frame_start & ~target_open & (first_take_seen | take_now)) begin
        frames_dropped <= frames_dropped + 8'd1;
      end

      if (write_error | read_error) begin
        fault_memory <= 1'b1;
      end

      read_start <= take_now & (ready_exists | shown_exists);
    end
  end

  // bursts outstanding, kept through a restart since they are still on AXI
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      outstanding <= 6'd0;
    end else begin
      outstanding <= outstanding + 6'(burst_counted) - 6'(write_response);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      frame_start_done <= 1'b0;
    end else begin
      frame_start_done <= frame_start;
    end
    frame_start_granted <= grant;
    frame_start_buffer <= target;
    read_buffer <= ready_exists ? ready_index : shown_index;
  end

  assign read_hold = take_pending;
  assign write_outstanding = outstanding != 6'd0;
  assign buffer_status = {frames_dropped, 1'b0, state[1], 1'b0, state[0]};

endmodule
