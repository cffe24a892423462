# Partition views for the top: one corner a session, since with several corners
# loaded the fast view takes the slow clock-to-output. Reads ABSTRACT_ODB,
# ABSTRACT_LIBS and ABSTRACT_CORNER, writes into ABSTRACT_DIR.
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# constraints without set_driving_cell, which would count the port driver into every arc
set ::env(CHANNEL_CONSTRAINTS) $::env(CHANNEL_ROOT)/constraints/channel
set ::scmp_abstract 1
read_sdc $::env(CHANNEL_ROOT)/constraints/channel/func.sdc
source $::env(CHANNEL_ROOT)/flow/channel/parasitics.tcl

if {[file exists $::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::env(ABSTRACT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# the top adds its own source latency
set_clock_latency -source 0 [all_clocks]
set view $::env(ABSTRACT_DIR)/scmp_channel_$::env(ABSTRACT_CORNER).lib
write_timing_model -library_name scmp_channel_$::env(ABSTRACT_CORNER) $view

# fwd_clk as a clock path, so the top's generated fwd_clkN rises with pix_clkN
puts [exec python3 $::env(CHANNEL_ROOT)/flow/channel/clock_arc.py $view]
if {$::env(ABSTRACT_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/scmp_channel.lef
}
