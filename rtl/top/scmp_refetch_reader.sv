// Read side of the re-fetch: takes the R beats of each segment in order
// (two check beats, then sixteen data beats), corrects each 64-bit word
// through its check byte and writes the corrected words into the channel's
// prefetch buffer. The channel of every segment comes from a queue that the
// scheduler fills as it issues the reads.
module scmp_refetch_reader (
  input  logic                clock,
  input  logic                reset_n,
  input  logic [3:0]          channel_reset,

  // segment tags from the scheduler
  input  logic                tag_push,
  input  logic [1:0]          tag_channel,
  input  logic                tag_first,
  input  logic                tag_buffer,
  output logic                tag_space,

  // AXI read data
  input  logic                axi_rvalid,
  output logic                axi_rready,
  input  logic [3:0]          axi_rid,
  input  logic [255:0]        axi_rdata,
  input  logic [1:0]          axi_rresp,
  input  logic                axi_rlast,

  // prefetch buffers
  output logic [3:0]          prefetch_write_valid,
  output logic [255:0]        prefetch_write_data,
  output logic                prefetch_write_first,
  output logic                prefetch_write_buffer,

  // per channel
  output logic [3:0]          segment_done,
  output logic [3:0]          read_error,
  output logic [3:0][15:0]    ecc_count,
  output logic                reader_idle
);

  localparam int TAG_DEPTH = 8;

  // segment tags
  logic [TAG_DEPTH-1:0][1:0] queue_channel;
  logic [TAG_DEPTH-1:0]      queue_first;
  logic [TAG_DEPTH-1:0]      queue_buffer;
  logic [2:0]                queue_write_pointer;
  logic [2:0]                queue_read_pointer;
  logic [3:0]                queue_count;
  logic [1:0]                head_channel;

  // captured beat
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_error;
  logic [4:0]   beat_count;
  logic         beat_check;
  logic [3:0]   beat_word_group;
  logic         segment_last;

  // check bytes of the segment
  logic [63:0][7:0] segment_check;
  logic [3:0][7:0]  word_check;

  // decoder stages
  logic         stage1_valid;
  logic [1:0]   stage1_channel;
  logic         stage1_first;
  logic         stage1_buffer;
  logic [3:0]   corrected;
  logic [3:0]   uncorrectable;
  logic         stage2_valid;
  logic [1:0]   stage2_channel;
  logic [2:0]   corrected_words;
  logic         count_valid;
  logic [1:0]   count_channel;
  logic [2:0]   count_words;

  // R port, registered
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      axi_rready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      beat_valid <= axi_rvalid & axi_rready;
    end
  end

  always_ff @(posedge clock) begin
    beat_data <= axi_rdata;
    beat_error <= axi_rresp[1];
  end

  // segment position
  assign beat_check = beat_count < 5'd2;
  assign beat_word_group = 4'(beat_count - 5'd2);
  assign segment_last = beat_count == 5'd17;
  assign head_channel = queue_channel[queue_read_pointer];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat_count <= 5'd0;
    end else if (beat_valid) begin
      beat_count <= segment_last ? 5'd0 : beat_count + 5'd1;
    end
  end

  // tag queue
  always_ff @(posedge clock) begin
    if (tag_push) begin
      queue_channel[queue_write_pointer] <= tag_channel;
      queue_first[queue_write_pointer] <= tag_first;
      queue_buffer[queue_write_pointer] <= tag_buffer;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      queue_write_pointer <= 3'd0;
      queue_read_pointer <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (tag_push) begin
        queue_write_pointer <= queue_write_pointer + 3'd1;
      end
      if (beat_valid & segment_last) begin
        queue_read_pointer <= queue_read_pointer + 3'd1;
      end
      queue_count <= queue_count + 4'(tag_push) - 4'(beat_valid & segment_last);
    end
  end

  assign tag_space = queue_count != 4'(TAG_DEPTH);

  // check beats
  always_ff @(posedge clock) begin
    if (beat_valid & beat_check) begin
      if (beat_count[0]) begin
        segment_check[63:32] <= beat_data;
      end else begin
        segment_check[31:0] <= beat_data;
      end
    end
  end

  always_comb begin
    word_check = '0;
    for (int group = 0; group < 16; group++) begin
      if (beat_word_group == 4'(group)) begin
        word_check = segment_check[4 * group +: 4];
      end
    end
  end

  // decoders
  for (genvar word = 0; word < 4; word++) begin : g_decoder
    scmp_hsiao_decoder u_decoder (
      .clock(clock),
      .data(beat_data[64 * word +: 64]),
      .check(word_check[word]),
      .corrected_data(prefetch_write_data[64 * word +: 64]),
      .corrected(corrected[word]),
      .uncorrectable(uncorrectable[word])
    );
  end

  // word sideband alongside the decoders
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      prefetch_write_valid <= 4'h0;
    end else begin
      stage1_valid <= beat_valid & ~beat_check;
      stage2_valid <= stage1_valid;
      prefetch_write_valid <= 4'h0;
      if (stage1_valid) begin
        prefetch_write_valid[stage1_channel] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    stage1_channel <= head_channel;
    stage1_first <= queue_first[queue_read_pointer] & (beat_count == 5'd2);
    stage1_buffer <= queue_buffer[queue_read_pointer];
    stage2_channel <= stage1_channel;
    prefetch_write_first <= stage1_first;
    prefetch_write_buffer <= stage1_buffer;
  end

  // segment completion and faults
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      segment_done <= 4'h0;
      read_error <= 4'h0;
    end else begin
      segment_done <= 4'h0;
      read_error <= 4'h0;
      if (beat_valid & segment_last) begin
        segment_done[head_channel] <= 1'b1;
      end
      if (beat_valid & beat_error) begin
        read_error[head_channel] <= 1'b1;
      end
      if (stage2_valid & (|uncorrectable)) begin
        read_error[stage2_channel] <= 1'b1;
      end
    end
  end

  // corrected words, counted one cycle later
  always_comb begin
    corrected_words = 3'd0;
    for (int word = 0; word < 4; word++) begin
      corrected_words = corrected_words + 3'(corrected[word]);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= stage2_valid & (corrected_words != 3'd0);
    end
    count_channel <= stage2_channel;
    count_words <= corrected_words;
  end

  always_ff @(posedge clock) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (!reset_n || channel_reset[channel]) begin
        ecc_count[channel] <= 16'h0;
      end else if (count_valid && count_channel == 2'(channel)) begin
        if (ecc_count[channel] > 16'hFFFF - 16'(count_words)) begin
          ecc_count[channel] <= 16'hFFFF;
        end else begin
          ecc_count[channel] <= ecc_count[channel] + 16'(count_words);
        end
      end
    end
  end

  assign reader_idle = (queue_count == 4'd0) & ~beat_valid & ~stage1_valid & ~stage2_valid;

endmodule
