# Port budgets of the channel partition, in ps and fF, for both modes

# Every port is driven and loaded as at the top's edge. The partition's timing
# views are written without the driver, since the top's own cells drive its pins.
if {![info exists ::scmp_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Link and channel control
# The top launches the link from registers beside our south edge and captures
# our outputs there, so its side takes a clock-to-output or a setup and some
# 40 um of wire. A third of the functional core period covers that, and the
# rest goes to our pins, which are captured or launched by registers next to
# them. The top's side takes as long in shift, so the figure stays.
set link_budget [expr {888 / 3}]
set core_inputs [get_ports {link_bg_valid link_bg_data[*] link_bg_sof link_bg_epoch link_side_valid link_side_kind
  link_side_data[*] channel_run core_rst_n}]
set core_outputs [get_ports {link_bg_credit link_side_credit link_icon_request link_icon_layer
  link_icon_row[*] link_blank link_blank_epoch channel_stopped}]
set_input_delay {*}[at_mean_arrival core_clk] -max $link_budget $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max $link_budget $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_outputs

# Faults
# The safety island takes 490 ps after the top's fault pins, and the top's
# wire from the farthest channel to its west pins, some 420 um, takes about
# 220 ps. Our fault registers get the 150 ps left beside their pins.
set fault_ports [get_ports {fault_crc fault_region fault_underflow}]
set_output_delay {*}[at_mean_arrival core_clk] -max 710 $fault_ports
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $fault_ports

# pixel reset, a third of the period as for the link
set_input_delay {*}[at_mean_arrival pix_clk] -max [expr {$pixel_period / 3}] [get_ports pix_rst_n]
set_input_delay {*}[at_mean_arrival pix_clk] -min 0 [get_ports pix_rst_n]

# Lane
# The lane and fwd_clk leave on one pix_clk edge and must sit within 75 ps of
# fwd_clk at the top's pins. The top's wires from our north edge to its pins
# are short and use one buffer type, so we keep 60 ps here and leave 15 ps to
# the top. Setup and hold are then both checked on the launching edge.
if {![info exists ::scmp_abstract]} {
  set lane_ports [get_ports {lane_pixel[*] lane_de lane_hs lane_vs}]
  set_output_delay -clock fwd_clk -max -60 $lane_ports
  set_output_delay -clock fwd_clk -min 60 $lane_ports

  # Before the tree, fwd_clk is ideal and would reach its pin with no delay, so
  # it gets the delay of its gate, delay cells and pin buffer as a latency. The
  # built tree replaces it with the real one.
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency 110 [get_clocks fwd_clk]
  }

  # lane window on the launching edge, setup (Saury-SCMP plan, Lane window constraints)
  set_multicycle_path 0 -setup -from [get_clocks pix_clk] -to [get_clocks fwd_clk]
  # lane window on the launching edge, hold (Saury-SCMP plan, Lane window constraints)
  set_multicycle_path -1 -hold -from [get_clocks pix_clk] -to [get_clocks fwd_clk]
}

# Ring
# Stations pass the ring through one register each, so a hop between
# partitions is a register, a pin, the channel and a pin. We take the top's
# ring figure of 4.5 ns on both sides. ring_station is tied at the top.
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_in_sop ring_rst_n ring_config_open
  ring_station[*]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_out_sop}]
set_input_delay {*}[at_mean_arrival ring_clk] -max 4500 $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max 4500 $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_outputs
