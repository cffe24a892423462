// Clock-gate cells of the kit for gate-level power runs, which Yosys cannot model from Liberty

// The latch is open while CLK is low, so an enable that changes on the rising edge
// reaches GCLK only from the next cycle on. Only the cells' own pins are traced.
/*verilator tracing_off*/
module scmp_power_clock_gate (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
/*verilator tracing_on*/

module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx2p67DC_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx3_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx4_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx4DC_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx5_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx5p33DC_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx6p67DC_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx8DC_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx2_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx2p67DC_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx3_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx4_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx4DC_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx5_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx5p33DC_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx6p67DC_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx8DC_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx1_ASAP7_75t_SL (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx2_ASAP7_75t_SL (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx2p67DC_ASAP7_75t_SL (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx3_ASAP7_75t_SL (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx4_ASAP7_75t_SL (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx4DC_ASAP7_75t_SL (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx5_ASAP7_75t_SL (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx5p33DC_ASAP7_75t_SL (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx6p67DC_ASAP7_75t_SL (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx8DC_ASAP7_75t_SL (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  scmp_power_clock_gate u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule
