# Slow-corner timing and routing congestion of the placed top, in a session of its own
# Reads TOP_REPORT_ODB and writes into TOP_REPORT_DIR.
source $::env(SCRIPTS_DIR)/util.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TOP_REPORT_ODB)
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
set out $::env(TOP_REPORT_DIR)
file mkdir $out

# timing with placement parasitics and ideal clocks
estimate_parasitics -placement
report_worst_slack -max > $out/wns.txt
report_tns >> $out/wns.txt
report_worst_slack -min >> $out/wns.txt
foreach clock {core_clk pix_clk0 ring_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $out/paths_$clock.txt
}
report_checks -path_delay max -group_path_count 20 -format end > $out/endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# congestion after global routing, with rip-up rounds until the overflow is gone
# or TOP_REPORT_ROUNDS have run
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set rounds [expr {[env_var_exists_and_non_empty TOP_REPORT_ROUNDS] ? $::env(TOP_REPORT_ROUNDS) : 50}]
global_route -allow_congestion -congestion_iterations $rounds \
  -congestion_report_file $out/congestion.rpt -verbose
