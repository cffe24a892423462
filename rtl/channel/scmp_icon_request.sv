// Icon row requests of both layers over the link, one outstanding at a time
module scmp_icon_request (
  input  logic        clock,
  input  logic        reset_n,

  input  logic [1:0]  request,
  input  logic [11:0] request_row,
  output logic [1:0]  grant,

  input  logic        word_valid,
  output logic [1:0]  word_target,

  output logic        link_icon_request,
  output logic        link_icon_layer,
  output logic [5:0]  link_icon_row
);

  logic busy;
  logic busy_layer;
  logic second_word;
  logic choose_layer;
  logic start;

  // layer 0 first; each layer asks once per line, so neither waits long
  assign choose_layer = !request[0];
  assign start = !busy & (request != 2'b00);
  assign grant[0] = start & !choose_layer;
  assign grant[1] = start & choose_layer;

  // The top answers with exactly two side words; a word nobody asked for
  // is dropped.
  assign word_target[0] = word_valid & busy & !busy_layer;
  assign word_target[1] = word_valid & busy & busy_layer;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      busy <= 1'b0;
      busy_layer <= 1'b0;
      second_word <= 1'b0;
      link_icon_request <= 1'b0;
      link_icon_layer <= 1'b0;
      link_icon_row <= 6'd0;
    end else begin
      link_icon_request <= start;
      if (start) begin
        busy <= 1'b1;
        busy_layer <= choose_layer;
        second_word <= 1'b0;
        link_icon_layer <= choose_layer;
        link_icon_row <= choose_layer ? request_row[11:6] : request_row[5:0];
      end else if (word_valid && busy) begin
        second_word <= 1'b1;
        if (second_word) begin
          busy <= 1'b0;
        end
      end
    end
  end

endmodule
