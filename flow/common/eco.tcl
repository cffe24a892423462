# ECO round on a routed database, run through the flow's 'run' target
# Reads ECO_ODB (the level's final database) and writes 5_route.odb and
# 5_route.sdc into the results folder of the flow variant 'eco', from which the
# flow's own final stage writes the final database, netlist, SPEF and GDS.
#
# The round times both corners on the database's own extraction (ECO_SPEF, from
# the platform's extraction rules, written beforehand by this script with
# ECO_EXTRACT), so that repair sees the routed wires and not the estimate that
# the routing stage repaired against. It then runs the level's own edits
# (ECO_EDITS_TCL, optional), repair of slew, setup and hold, and routes only the
# nets whose pins were added, resized or moved. Cells that the round did not
# change stay where they are.
source $::env(SCRIPTS_DIR)/util.tcl
set out $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $out $reports

# Extraction runs in a session of its own (ECO_EXTRACT names the database and
# ECO_SPEF the file), because it rewrites the wires it reads, and the detailed
# router then found broken connectivity on every net of the partition. The via
# layers get the sign-off extraction's resistance.
if {[env_var_exists_and_non_empty ECO_EXTRACT]} {
  read_db $::env(ECO_EXTRACT)
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(ECO_SPEF).partial
  file rename -force $::env(ECO_SPEF).partial $::env(ECO_SPEF)
  exit
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty ECO_PRE_TCL]} {
  source $::env(ECO_PRE_TCL)
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc eco_figures {tag} {
  set f [open $::env(REPORTS_DIR)/eco_$tag.txt w]
  foreach corner $::env(CORNERS) {
    set figures {}
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
      lappend figures [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    }
    set line [format "ECO %s %s: worst setup %s ps, worst hold %s ps" $tag $corner {*}$figures]
    utl::info FLW 990 $line
    puts $f $line
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set line "ECO $tag: $slew slew and $cap capacitance violations"
  utl::info FLW 991 $line
  puts $f $line
  close $f
  report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/eco_${tag}_setup.txt
  report_checks -path_delay min -group_path_count 10 -format end > $::env(REPORTS_DIR)/eco_${tag}_hold.txt
  report_check_types -max_slew -violators > $::env(REPORTS_DIR)/eco_${tag}_slew.txt
}

# what each cell and net was before the round
proc net_signature {net} {
  set pins {}
  foreach it [$net getITerms] {
    set inst [$it getInst]
    lappend pins [list [$inst getName] [[$it getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
array set wiring {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wiring([$net getName]) [net_signature $net]
}

eco_figures before

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

if {[env_var_exists_and_non_empty ECO_EDITS_TCL]} {
  source $::env(ECO_EDITS_TCL)
}

# repair on the extracted wires, with estimates for the nets that the round adds
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# ECO_REPAIR names the repairs of this level: design (slew and capacitance),
# setup and hold, with the margins ECO_SLEW_MARGIN (percent), ECO_SETUP_MARGIN
# and ECO_HOLD_MARGIN (ps).
if {"design" in $::env(ECO_REPAIR)} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10
}
if {"setup" in $::env(ECO_REPAIR)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
}
if {"hold" in $::env(ECO_REPAIR)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

# Only new, resized and moved cells are legalized; the rest are held in place.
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

# wires of every net whose pins changed are taken off and routed again
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[info exists wiring($name)] && $wiring($name) eq [net_signature $net]} continue
  incr changed
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])]} {
    incr added
  }
}
utl::info FLW 992 "ECO: $added cells added, $changed nets to route again."
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# With no cell added or changed, the routing stands as it was: the detailed
# router would otherwise take every net again (channel-eco-1, runs/eco.rst).
set route_again [expr {$added > 0 || $changed > 0}]
if {!$route_again} {
  utl::info FLW 989 "ECO: nothing changed, the routing is kept."
}

# The router can stop with DRT-1231, a pin without an access point, on a net that
# the round did not touch; the net's wires are then taken off too and the router
# runs again. ECO_REROUTE_PINS names a file of such pins known from an earlier
# run, one a line as the router prints them, so that their nets go in the first
# pass.
proc reroute_pin_net {pin} {
  set block [ord::get_db_block]
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 998 "ECO: no cell for the pin $pin."
  }
  set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  utl::info FLW 999 "ECO: the wires of [$net getName] are taken off for the pin $pin."
}
proc route_with_retries {route_args} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt > 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
      error $message
    }
    reroute_pin_net $pin
  }
}
if {$route_again} {
  if {[env_var_exists_and_non_empty ECO_REROUTE_PINS]} {
    set pins [open $::env(ECO_REROUTE_PINS)]
    foreach line [split [read $pins] \n] {
      set pin [string trim $line]
      if {$pin ne "" && ![string match #* $pin]} {
        reroute_pin_net $pin
      }
    }
    close $pins
  }

  set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1 -drc_report_iter_step 5]
  route_with_retries $route_args
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    route_with_retries $route_args
    incr rounds
  }
}
check_antennas -report_file $reports/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 993 "ECO: the design has unrouted nets."
}

filler_placement $::env(FILL_CELLS)
source $::env(ECO_ROOT)/flow/common/supply_connect.tcl
if {[env_var_exists_and_non_empty ECO_POST_TCL]} {
  source $::env(ECO_POST_TCL)
}

write_db $out/5_route.odb
write_sdc -no_timestamp $out/5_route.sdc
