// Reset synchronizers of every domain and the partitions' pixel resets
module scmp_reset_control (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic [3:0] pix_clk,
  input  logic [3:0] pix_rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,

  input  logic [3:0] channel_reset,

  output logic       core_reset_n,
  output logic       ring_reset_n,
  output logic       core_reset_ring_n,
  output logic [3:0] pix_reset_n,
  output logic [3:0] partition_pix_reset_n,
  output logic [3:0] pixel_reset_active
);

  // domain resets
  scmp_reset_sync u_core_reset (
    .clock(core_clk),
    .reset_in_n(core_rst_n),
    .reset_out_n(core_reset_n)
  );

  scmp_reset_sync u_ring_reset (
    .clock(ring_clk),
    .reset_in_n(ring_rst_n),
    .reset_out_n(ring_reset_n)
  );

  // core reset of the ring station's copies of core status
  scmp_reset_sync u_core_reset_ring (
    .clock(ring_clk),
    .reset_in_n(core_rst_n),
    .reset_out_n(core_reset_ring_n)
  );

  for (genvar channel = 0; channel < 4; channel++) begin : g_pixel

    logic restart_pix;
    logic partition_reset_n;

    scmp_reset_sync u_pix_reset (
      .clock(pix_clk[channel]),
      .reset_in_n(pix_rst_n[channel]),
      .reset_out_n(pix_reset_n[channel])
    );

    // channel restart into the pixel domain
    scmp_sync_bit #(
      .RESET_VALUE(1'b1)
    ) u_restart_sync (
      .clock(pix_clk[channel]),
      .reset_n(pix_reset_n[channel]),
      .data_in(channel_reset[channel]),
      .data_out(restart_pix)
    );

    always_ff @(posedge pix_clk[channel]) begin
      if (!pix_reset_n[channel]) begin
        partition_reset_n <= 1'b0;
      end else begin
        partition_reset_n <= ~restart_pix;
      end
    end

    assign partition_pix_reset_n[channel] = partition_reset_n;

    // pixel reset seen from the core, so that it stops the channel
    logic pix_reset_n_core;

    scmp_sync_bit #(
      .RESET_VALUE(1'b0)
    ) u_pixel_reset_sync (
      .clock(core_clk),
      .reset_n(core_reset_n),
      .data_in(pix_reset_n[channel]),
      .data_out(pix_reset_n_core)
    );

    assign pixel_reset_active[channel] = ~pix_reset_n_core;

  end

endmodule
