# Functional mode of the channel partition
set mode func

# The flow reads a copy of this file, so it names the folder of the others.
set constraints constraints/channel
if {[info exists ::env(CHANNEL_CONSTRAINTS)]} {
  set constraints $::env(CHANNEL_CONSTRAINTS)
}
source $constraints/clocks.sdc
source $constraints/ports.sdc

# Scan ports
# Outside shift they carry no data, but each chain stays timed on its own
# clock at a third of the period, so shift paths get hold repair in the flow.
set scan_clocks {core_clk pix_clk ring_clk}
set scan_periods [list $core_period $pixel_period $ring_period]
for {set chain 0} {$chain < 3} {incr chain} {
  set clock [lindex $scan_clocks $chain]
  set budget [expr {[lindex $scan_periods $chain] / 3}]
  set_input_delay {*}[at_mean_arrival $clock] -max $budget [get_ports scan_in[$chain]]
  set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports scan_in[$chain]]
  set_output_delay {*}[at_mean_arrival $clock] -max $budget [get_ports scan_out[$chain]]
  set_output_delay {*}[at_mean_arrival $clock] -min 0 [get_ports scan_out[$chain]]
}

# scan_en is static outside shift. It is timed on core_clk, and its paths to
# the other domains' flops fall under the crossing bounds.
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {$core_period / 3}] [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]

# The flow leaves scan_en free. Sign-off holds it at 0 in this mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}
