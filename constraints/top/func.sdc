# Functional mode of scmp_top
set mode func

# The flow reads a copy of this file, so it names the folder of the others.
set constraints constraints/top
if {[info exists ::env(TOP_CONSTRAINTS)]} {
  set constraints $::env(TOP_CONSTRAINTS)
}
source $constraints/clocks.sdc
source $constraints/ports.sdc

# Scan ports
# Chains 0 to 4 shift on the core clock, 5 to 8 on the pixel clocks and 9 on the
# ring clock. Outside shift they carry no data, but each chain stays timed on its own
# clock at a third of the period, so shift paths get hold repair in the flow.
for {set chain 0} {$chain < 10} {incr chain} {
  if {$chain < 5} {
    set clock core_clk
    set period $core_period
  } elseif {$chain < 9} {
    set clock pix_clk[expr {$chain - 5}]
    set period $pixel_period
  } else {
    set clock ring_clk
    set period $ring_period
  }
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max [expr {$period / 3}] [get_ports "scan_in[$chain]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in[$chain]"]
  set_output_delay {*}$outside -max [expr {$period / 3}] [get_ports "scan_out[$chain]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out[$chain]"]
}

# scan_en is timed on the core clock alone. Its paths into the pixel and ring domains
# are then core crossings, bounded as every other one. The tester holds it at 0
# outside shift, so it takes no input delay here.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# The flow leaves scan_en free, so that repair sees the shift paths. Sign-off
# holds it at 0 in this mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Flow only: scan_en from the south pins to the far partitions' own trees takes
  # more than a core cycle (-122 ps at u_channel3/scan_en after the top's tree),
  # and repair spent its setup rounds there. The tester holds scan_en static
  # outside shift, and the shift mode times it at its 10 ns clocks.
  set_false_path -setup -from [get_ports scan_en]
}
