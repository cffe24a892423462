# Scan shift mode of scmp_top, every clock at 10 ns
set mode shift

# The flow reads a copy of this file, so it names the folder of the others.
set constraints constraints/top
if {[info exists ::env(TOP_CONSTRAINTS)]} {
  set constraints $::env(TOP_CONSTRAINTS)
}
source $constraints/clocks.sdc
source $constraints/ports.sdc

# Scan ports
# Chains 0 to 4 shift on the core clock, 5 to 8 on the pixel clocks and 9 on the
# ring clock. The tester takes 4.5 ns of the period.
for {set chain 0} {$chain < 10} {incr chain} {
  if {$chain < 5} {
    set clock core_clk
  } elseif {$chain < 9} {
    set clock pix_clk[expr {$chain - 5}]
  } else {
    set clock ring_clk
  }
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 4500 [get_ports "scan_in[$chain]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in[$chain]"]
  set_output_delay {*}$outside -max 4500 [get_ports "scan_out[$chain]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out[$chain]"]
}
for {set channel 0} {$channel < 4} {incr channel} {
  set outside [at_mean_arrival pix_clk$channel]
  set_input_delay {*}$outside -max 4500 -add_delay [get_ports scan_en]
  set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
}
set_input_delay {*}$core_outside -max 4500 -add_delay [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -max 4500 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]

# Every clock gate is open through its test enable while shifting.
set_case_analysis 1 [get_ports scan_en]
