# Slow-corner timing of the placed partition, in a session of its own
# Reads CHANNEL_REPORT_ODB and writes into CHANNEL_REPORT_DIR.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHANNEL_REPORT_ODB)
set ::env(CHANNEL_CONSTRAINTS) $::env(CHANNEL_ROOT)/constraints/channel
read_sdc $::env(CHANNEL_ROOT)/constraints/channel/func.sdc
source $::env(CHANNEL_ROOT)/flow/channel/parasitics.tcl
set out $::env(CHANNEL_REPORT_DIR)
file mkdir $out

# timing with placement parasitics and ideal clocks
estimate_parasitics -placement
report_worst_slack -max > $out/wns.txt
report_tns >> $out/wns.txt
report_worst_slack -min >> $out/wns.txt
foreach clock {core_clk pix_clk ring_clk fwd_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $out/paths_$clock.txt
}
report_checks -path_delay max -group_path_count 30 -format end > $out/endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
