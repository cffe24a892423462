# Pre-detailed-route hook of the top's routing stage (PRE_DETAIL_ROUTE_TCL in
# flow/top/top.mk): port paths short of setup get their global routes again on
# the upper layers, ahead of the detailed router.
#
# The global router lays a long top-level net on whichever horizontal layer has
# room, and along the band under the partitions that was often M2 (46 ohm/um in
# the platform's figures) or M4 (20); M6 has 12. top-final-13 missed the output
# budget of fault_crc[3] by 4.9 ps at SS at sign-off: channel 3's pin lies 333 um
# east of the port, and the path's top-level nets ran 47 um stretches on M2 and
# M4 between SLVT BUFx12f repeaters (1,670 ohm on one of them), so the
# threshold-voltage round (flow/top/eco_swap.tcl) had nothing left to swap.
#
# Every path from an input port or to an output port with less than
# TOP_WIRES_TARGET ps of setup slack at the slow corner, timed on the placement's
# estimate (this session holds no global route), gives up its top-level nets,
# and those nets alone are routed again globally on TOP_WIRES_LAYERS; the other
# nets keep their guides. Lanes are left out, as in the ECO round
# (flow/top/eco_pre.tcl): a session with both corners mixes them in the forwarded
# clocks' latency. The nets are written to wires.txt in the reports folder, with
# the paths that chose them.
set_propagated_clock [all_clocks]
set_false_path -to [get_ports lane*]
estimate_parasitics -placement

proc top_wire_nets {target log} {
  set block [ord::get_db_block]
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $target -sort_by_slack]
  set nets {}
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {![get_property $start is_port] && ![get_property $end is_port]} continue
    puts $log [format "path %s -> %s: %.1f ps" [get_full_name $start] [get_full_name $end] [get_property $path slack]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        set net [[$block findBTerm [get_full_name $pin]] getNet]
      } else {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      }
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $nets $net] >= 0} continue
      lappend nets $net
      puts $log "  [$net getName]"
    }
  }
  return $nets
}

set log [open $::env(REPORTS_DIR)/wires.txt w]
set nets [top_wire_nets $::env(TOP_WIRES_TARGET) $log]
close $log
utl::info FLW 970 "Port paths under $::env(TOP_WIRES_TARGET) ps at SS: [llength $nets] top-level nets routed again on $::env(TOP_WIRES_LAYERS)."
if {[llength $nets] && ![info exists ::top_wires_dry]} {
  set_routing_layers -signal $::env(TOP_WIRES_LAYERS) -clock $::env(TOP_WIRES_LAYERS)
  foreach net $nets {
    grt::add_net_to_route $net
  }
  global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/wires_congestion.rpt
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
