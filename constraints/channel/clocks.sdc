# Clocks of the channel partition, in ps; $mode is func or shift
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

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pix_clk -period $pixel_period [get_ports pix_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# The lane leaves on pix_clk beside its forwarded copy, and the bridge times it
# against that copy at the pin. The partition's timing view is written without
# fwd_clk, so that it keeps the arc from pix_clk to fwd_clk through which the
# top derives its own forwarded clock.
if {![info exists ::scmp_abstract]} {
  create_generated_clock -name fwd_clk -source [get_ports pix_clk] -divide_by 1 [get_ports fwd_clk]
}

# uncertainty
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# The pixel PLL's jitter is common to the lane and fwd_clk, so the forwarded
# clock carries only the hold figure.
if {![info exists ::scmp_abstract]} {
  set_clock_uncertainty -setup 8 [get_clocks fwd_clk]
  set_clock_uncertainty -hold 8 [get_clocks fwd_clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Crossings
# The clocks are asynchronous. Each crossing goes through a synchronizer, or
# through a register that is held while a synchronized flag qualifies it, so
# its data path is bounded by the shorter of the two periods and has no hold
# relation.

# core to pixel, pixel FIFO words and write pointer
set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]
# core to pixel, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]

# pixel to core, read pointer and event toggles
set_max_delay 888 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
# pixel to core, no hold relation
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]

# ring to core, configuration registers that are static while the channel runs
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring to core, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core to ring, status read by the ring station
set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# core to ring, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ring to pixel, display timing registers
set_max_delay 3367 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pix_clk]
# ring to pixel, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pix_clk]

# pixel to ring, underflow count
set_max_delay 3367 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks ring_clk]
# pixel to ring, no hold relation
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks ring_clk]

# Gray pointers of the pixel FIFO
# One bit changes per step, and the synchronized pointer must never be more
# than one step old, so the bits reach their first stages within 700 ps.
set write_gray_stages [get_cells u_pixel_fifo.u_write_pointer_sync.*first_stage*]
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to $write_gray_stages
set read_gray_stages [get_cells u_pixel_fifo.u_read_pointer_sync.*first_stage*]
set_max_delay 700 -ignore_clock_latency -from [get_clocks pix_clk] -to $read_gray_stages
