# Lane leaf and timing repair after the tree, POST_CTS_TCL
set block [ord::get_db_block]
set group [$block findGroup lane_output]
if {$group eq "NULL"} {
  utl::error FLW 951 "The lane_output group of the floorplan is missing."
}

# Lane leaf
# fwd_clk must leave the leaf that clocks the lane flops, so its gate moves
# onto the leaf net that carries most of them.
set leaves {}
set lane_gate NULL
foreach inst [$group getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set lane_gate $inst
  } elseif {[string match SDFH* $master]} {
    dict incr leaves [[[$inst findITerm CLK] getNet] getName]
  }
}
if {$lane_gate eq "NULL" || [dict size $leaves] == 0} {
  utl::error FLW 952 "The lane group has no clock gate or no flops."
}
set leaf_name ""
set leaf_flops 0
dict for {name count} $leaves {
  if {$count > $leaf_flops} {
    set leaf_name $name
    set leaf_flops $count
  }
}
set gate_clock [$lane_gate findITerm CLK]
set former [$gate_clock getNet]
if {[$former getName] ne $leaf_name} {
  $gate_clock disconnect
  $gate_clock connect [$block findNet $leaf_name]
  # a tree buffer left without loads goes too
  if {[llength [$former getITerms]] == 1} {
    set driver [[lindex [$former getITerms] 0] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $former
    }
  }
}
utl::info FLW 953 "Lane leaf [string map {\\ {}} $leaf_name]: $leaf_flops of [tcl::mathop::+ {*}[dict values $leaves]] lane group flops and the fwd_clk gate, over [dict size $leaves] leaf nets."

# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CHANNEL_SDC)
estimate_parasitics -placement

source $::env(CHANNEL_ROOT)/flow/common/scan_reorder.tcl

# The lane's match to fwd_clk is set by lane_match.tcl, one corner at a time,
# because a session with both corners mixes them in the generated clock's
# latency. Repair here would act on those mixed figures, so the nets between
# the lane group's cells stay as they are.
set held 0
foreach inst [$group getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set inside 1
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getInst] getGroup] ne $group} {
        set inside 0
      }
    }
    if {$inside} {
      $net setDoNotTouch 1
      incr held
    }
  }
}
utl::info FLW 954 "$held lane nets held for the lane match."

# the reordered chains and moved pins need fresh estimates
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# supplies of the tree and repair buffers
source $::env(CHANNEL_ROOT)/flow/common/supply_connect.tcl
