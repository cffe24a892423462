# Clocks of scmp_top, in ps; $mode is func or shift
source /opt/signoff/sdc.tcl

# periods
if {$mode eq "func"} {
  set core_period 888
  set pixel_period 3367
  set ring_period 10000
} else {
  set core_period 10000
  set pixel_period 10000
  set ring_period 10000
}

# core clock, gated near the root for each channel and for the shared units
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# pixel clocks and the lanes' forwarded copies
# The lane window is a skew between signals of one pixel-clock edge, so the PLL's
# jitter is common to the lane and its forwarded clock and is not taken again there.
for {set channel 0} {$channel < 4} {incr channel} {
  create_clock -name pix_clk$channel -period $pixel_period [get_ports pix_clk$channel]
  set_clock_uncertainty -setup 100 [get_clocks pix_clk$channel]
  set_clock_uncertainty -hold 8 [get_clocks pix_clk$channel]
  create_generated_clock -name fwd_clk$channel -source [get_ports pix_clk$channel] -divide_by 1 \
    [get_ports fwd_clk$channel]
  set_clock_uncertainty -setup 8 [get_clocks fwd_clk$channel]
  set_clock_uncertainty -hold 8 [get_clocks fwd_clk$channel]
}

# ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# drive and load, as at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their own delays take twice the derate.
foreach sram {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# Crossings
# The clocks are asynchronous. Each crossing goes through a synchronizer or a
# handshake, or leaves a register that is static while its channel runs, so its
# data path is bounded by the shorter of the two periods and has no hold relation.

# ring to core, configuration, enables and icon loads
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring to core, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core to ring, status and icon load acknowledge
set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# core to ring, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

for {set channel 0} {$channel < 4} {incr channel} {
  # core to pixel, the pixel gate's request
  set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk$channel]
  # core to pixel, no hold relation
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk$channel]

  # pixel to core, the synchronized pixel reset and the parked gate
  set_max_delay 888 -ignore_clock_latency -from [get_clocks pix_clk$channel] -to [get_clocks core_clk]
  # pixel to core, no hold relation
  set_false_path -hold -from [get_clocks pix_clk$channel] -to [get_clocks core_clk]
}
