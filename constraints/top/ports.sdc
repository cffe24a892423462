# Port budgets of scmp_top, in ps, for both modes

# In shift the tester takes 4.5 ns of every port's period.
if {$mode eq "func"} {
  set stream_budget 400
  set noc_budget 355
  set fault_budget 490
} else {
  set stream_budget 4500
  set noc_budget 4500
  set fault_budget 4500
}
set ring_budget 4500
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

proc inputs {pattern} {
  return [get_ports -filter "direction == input" $pattern]
}

proc outputs {pattern} {
  return [get_ports -filter "direction == output" $pattern]
}

# compositor stream
set_input_delay {*}$core_outside -max $stream_budget [inputs cmp_*]
set_input_delay {*}$core_outside -min 0 [inputs cmp_*]
set_output_delay {*}$core_outside -max $stream_budget [outputs cmp_*]
set_output_delay {*}$core_outside -min 0 [outputs cmp_*]

# memory NoC
set_input_delay {*}$core_outside -max $noc_budget [inputs axi_*]
set_input_delay {*}$core_outside -min 0 [inputs axi_*]
set_output_delay {*}$core_outside -max $noc_budget [outputs axi_*]
set_output_delay {*}$core_outside -min 0 [outputs axi_*]

# faults to the safety island
set_output_delay {*}$core_outside -max $fault_budget [outputs fault_*]
set_output_delay {*}$core_outside -min 0 [outputs fault_*]

# register ring
set_input_delay {*}$ring_outside -max $ring_budget [inputs ring_in_*]
set_input_delay {*}$ring_outside -min 0 [inputs ring_in_*]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {ring_out_* ring_ready}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_* ring_ready}]

# Display lanes
# Each lane leaves on the pixel-clock edge that also makes its forwarded clock, and
# must sit within 75 ps of that clock at the pins, so setup and hold are both checked
# on that one edge.
for {set channel 0} {$channel < 4} {incr channel} {
  set lane [get_ports "lane${channel}_*"]
  set_output_delay -clock fwd_clk$channel -max -75 $lane
  set_output_delay -clock fwd_clk$channel -min 75 $lane
  # lane window on the launching edge, setup (Saury-SCMP plan, Lane window constraints)
  set_multicycle_path 0 -setup -from [get_clocks pix_clk$channel] -to [get_clocks fwd_clk$channel]
  # lane window on the launching edge, hold (Saury-SCMP plan, Lane window constraints)
  set_multicycle_path -1 -hold -from [get_clocks pix_clk$channel] -to [get_clocks fwd_clk$channel]
}

# Asynchronous resets
# Each reset is asserted asynchronously and released through its synchronizer, so
# its path is bounded like a crossing, by the shorter of its domain's period and one
# pixel period, and has no hold relation.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
# core reset, bounded to one core period
set_max_delay 888 -ignore_clock_latency -from [get_ports core_rst_n]
# core reset, no hold relation
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# ring reset, bounded to one pixel period
set_max_delay 3367 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring reset, no hold relation
set_false_path -hold -from [get_ports ring_rst_n]
for {set channel 0} {$channel < 4} {incr channel} {
  set_input_delay {*}[at_mean_arrival pix_clk$channel] 0 [get_ports pix_rst_n$channel]
  # pixel reset, bounded to one pixel period
  set_max_delay 3367 -ignore_clock_latency -from [get_ports pix_rst_n$channel]
  # pixel reset, no hold relation
  set_false_path -hold -from [get_ports pix_rst_n$channel]
}
