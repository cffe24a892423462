# Pre-detailed-route hook of the top's routing stage (PRE_DETAIL_ROUTE_TCL in
# flow/top/top.mk): slew repair on the placement's estimate, and port paths short
# of setup routed again globally on the upper layers, ahead of the detailed router.
#
# Slew. The repair after global routing splits nets over 32 loads (the fanout
# limit of flow/common/pre_global_route.tcl) and drives each part with a BUFx2,
# and leaves the result: on top-final-14's global route the placement's estimate
# read 18 pins over the 0.32 ns limit at SS (worst 0.3225 ns), 32 OAI21 inputs
# behind one such buffer (fanout21898, 96 um of wire), and sign-off read 11 of
# them over (0.3253 ns), past the ECO round's reach, since the buffer is SLVT
# already. So slew is repaired here again, TOP_SLEW_MARGIN percent inside the
# limit; new and resized cells alone are legalized (the rest are held), and the
# nets whose pins changed or moved are routed again globally.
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
set block [ord::get_db_block]
set log [open $::env(REPORTS_DIR)/wires.txt w]

# the pins of a net, with each cell's master and place
proc top_net_signature {net} {
  set pins {}
  foreach it [$net getITerms] {
    set inst [$it getInst]
    lappend pins [list [$inst getName] [[$it getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# the guides of some nets, to be laid back after a later global route
proc top_save_guides {nets} {
  set saved {}
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    lappend saved $net $guides
  }
  return $saved
}
proc top_restore_guides {saved} {
  foreach {net guides} $saved {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach entry $guides {
      lassign $entry layer via_layer box congested jumper term
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
  }
}

# slew repair, new and resized cells legalized alone
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
array set wiring {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    set wiring([$net getName]) [top_net_signature $net]
  }
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set limit_pins [sta::max_slew_violation_count]
repair_design -slew_margin $::env(TOP_SLEW_MARGIN)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} continue
  lassign $before($name) master location status
  if {$status eq "PLACED" && $master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
source $::env(PROJECT_ROOT)/flow/common/supply_connect.tcl
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  if {[info exists wiring($name)] && $wiring($name) eq [top_net_signature $net]} continue
  lappend changed $net
  puts $log "slew repair: [$net getName]"
}
estimate_parasitics -placement
utl::info FLW 974 "Slew repair on the placement's estimate: $limit_pins pins over the limit before, [sta::max_slew_violation_count] after; [llength $changed] nets to route again."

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
set nets [top_wire_nets $::env(TOP_WIRES_TARGET) $log]
close $log
utl::info FLW 970 "Port paths under $::env(TOP_WIRES_TARGET) ps at SS: [llength $nets] top-level nets routed again on $::env(TOP_WIRES_LAYERS)."

# The global router keeps the nets that it was given before, so the nets of the
# slew repair go first on the stage's layers, their guides are kept, and they are
# laid back after the port paths' nets have gone on the upper layers.
set repaired {}
foreach net $changed {
  if {[lsearch -exact $nets $net] < 0} {
    lappend repaired $net
  }
}
if {[llength $repaired]} {
  foreach net $repaired {
    grt::add_net_to_route $net
  }
  global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/slew_congestion.rpt
}
if {[llength $nets]} {
  set saved [top_save_guides $repaired]
  set_routing_layers -signal $::env(TOP_WIRES_LAYERS) -clock $::env(TOP_WIRES_LAYERS)
  foreach net $nets {
    grt::add_net_to_route $net
  }
  global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/wires_congestion.rpt
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  top_restore_guides $saved
}
