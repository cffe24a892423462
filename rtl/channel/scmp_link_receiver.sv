// Link from the top: input flops, background and side FIFOs, credit returns
module scmp_link_receiver
  import scmp_pkg::*;
(
  input  logic                       clock,
  input  logic                       reset_n,

  input  logic                       link_bg_valid,
  input  logic [LINK_BG_WIDTH-1:0]   link_bg_data,
  input  logic                       link_bg_sof,
  input  logic                       link_bg_epoch,
  input  logic                       link_side_valid,
  input  logic                       link_side_kind,
  input  logic [LINK_SIDE_WIDTH-1:0] link_side_data,
  output logic                       link_bg_credit,
  output logic                       link_side_credit,

  output logic                       background_valid,
  output logic [LINK_BG_WIDTH-1:0]   background_data,
  output logic                       background_sof,
  output logic                       background_epoch,
  input  logic                       background_pop,

  output logic                       side_valid,
  output logic                       side_kind,
  output logic [LINK_SIDE_WIDTH-1:0] side_data,
  input  logic                       side_pop
);

  logic                       bg_valid_q;
  logic [LINK_BG_WIDTH-1:0]   bg_data_q;
  logic                       bg_sof_q;
  logic                       bg_epoch_q;
  logic                       side_valid_q;
  logic                       side_kind_q;
  logic [LINK_SIDE_WIDTH-1:0] side_data_q;

  // input flops
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bg_valid_q <= 1'b0;
      side_valid_q <= 1'b0;
    end else begin
      bg_valid_q <= link_bg_valid;
      side_valid_q <= link_side_valid;
    end
  end

  always_ff @(posedge clock) begin
    bg_data_q <= link_bg_data;
    bg_sof_q <= link_bg_sof;
    bg_epoch_q <= link_bg_epoch;
    side_kind_q <= link_side_kind;
    side_data_q <= link_side_data;
  end

  // background words
  scmp_link_fifo #(
    .WIDTH(LINK_BG_WIDTH + 2),
    .DEPTH(LINK_BG_DEPTH)
  ) u_background_fifo (
    .clock(clock),
    .reset_n(reset_n),
    .write_valid(bg_valid_q),
    .write_data({bg_sof_q, bg_epoch_q, bg_data_q}),
    .head_valid(background_valid),
    .head_data({background_sof, background_epoch, background_data}),
    .pop(background_pop)
  );

  // side words
  scmp_link_fifo #(
    .WIDTH(LINK_SIDE_WIDTH + 1),
    .DEPTH(LINK_SIDE_DEPTH)
  ) u_side_fifo (
    .clock(clock),
    .reset_n(reset_n),
    .write_valid(side_valid_q),
    .write_data({side_kind_q, side_data_q}),
    .head_valid(side_valid),
    .head_data({side_kind, side_data}),
    .pop(side_pop)
  );

  // credit returns
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      link_bg_credit <= 1'b0;
      link_side_credit <= 1'b0;
    end else begin
      link_bg_credit <= background_pop & background_valid;
      link_side_credit <= side_pop & side_valid;
    end
  end

endmodule
