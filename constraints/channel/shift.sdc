# Scan shift mode of the channel partition, every clock at 10 ns
set mode shift

# The flow reads a copy of this file, so it names the folder of the others.
set constraints constraints/channel
if {[info exists ::env(CHANNEL_CONSTRAINTS)]} {
  set constraints $::env(CHANNEL_CONSTRAINTS)
}
source $constraints/clocks.sdc
source $constraints/ports.sdc

# Scan ports
# The tester takes 4.5 ns outside the top's west pins, and the top's wire to
# the farthest channel takes about 0.5 ns more.
set scan_clocks {core_clk pix_clk ring_clk}
for {set chain 0} {$chain < 3} {incr chain} {
  set clock [lindex $scan_clocks $chain]
  set_input_delay {*}[at_mean_arrival $clock] -max 5000 [get_ports scan_in[$chain]]
  set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports scan_in[$chain]]
  set_output_delay {*}[at_mean_arrival $clock] -max 5000 [get_ports scan_out[$chain]]
  set_output_delay {*}[at_mean_arrival $clock] -min 0 [get_ports scan_out[$chain]]
}
# The fault pins reach the top's fault_ ports, which the tester reads at 4.5 ns
# in shift, so they take the scan ports' figure.
set_output_delay {*}[at_mean_arrival core_clk] -max 5000 [get_ports {fault_crc fault_region fault_underflow}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {fault_crc fault_region fault_underflow}]

set_input_delay {*}[at_mean_arrival core_clk] -max 5000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]

# Every clock gate is open through its test enable while shifting.
set_case_analysis 1 [get_ports scan_en]
