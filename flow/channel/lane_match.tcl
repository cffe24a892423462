# Delay cells of fwd_clk matched to the lane, after the tree
# The two delay cells after the lane's clock gate are sized so that the lane
# sits in the middle of its window against fwd_clk at both corners. Each corner
# is timed in a session of its own (LANE_MODE evaluate, with LANE_LIBS and
# LANE_TABLE), since a session with both corners mixes them in the generated
# clock's latency. LANE_MODE apply then takes the candidate with the largest
# worst slack over both tables and writes LANE_OUT.
read_db $::env(LANE_ODB)
set block [ord::get_db_block]
set group [$block findGroup lane_output]

set delay_cells {}
foreach inst [$group getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    lappend delay_cells $inst
  }
}
if {[llength $delay_cells] != 2} {
  utl::error FLW 961 "Expected the two delay cells of fwd_clk in the lane group, found [llength $delay_cells]."
}
set delay_cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $delay_cells]

set candidates {}
foreach size {1 2 3 4} {
  foreach flavour {SL L R} {
    lappend candidates HB${size}xp67_ASAP7_75t_$flavour
  }
}

if {$::env(LANE_MODE) eq "evaluate"} {
  foreach inst $delay_cells {
    $inst setDoNotTouch 0
  }
  foreach lib $::env(LANE_LIBS) {
    read_liberty $lib
  }
  source $::env(CHANNEL_ROOT)/flow/channel/parasitics.tcl
  set ::clock_tree_built 1
  set ::env(CHANNEL_CONSTRAINTS) $::env(CHANNEL_ROOT)/constraints/channel
  read_sdc $::env(CHANNEL_ROOT)/constraints/channel/func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set lane_ports [get_ports {lane_pixel[*] lane_de lane_hs lane_vs}]

  set table [open $::env(LANE_TABLE) w]
  foreach first $candidates {
    foreach second $candidates {
      replace_cell [get_cells [[lindex $delay_cells 0] getName]] $first
      replace_cell [get_cells [[lindex $delay_cells 1] getName]] $second
      # the generated clock's latency is cached until delays are invalidated
      sta::delays_invalid
      set setup [get_property [lindex [find_timing_paths -to $lane_ports -path_delay max -group_path_count 1] 0] slack]
      set hold [get_property [lindex [find_timing_paths -to $lane_ports -path_delay min -group_path_count 1] 0] slack]
      puts $table "$first $second $setup $hold"
    }
  }
  close $table
  exit
}

# apply: the candidate whose worst slack over every corner and check is largest
set worst {}
foreach path $::env(LANE_TABLES) {
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line first second setup hold
    set key "$first $second"
    set slack [expr {min($setup, $hold)}]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  close $file
}
if {[dict size $worst] != [llength $candidates] * [llength $candidates]} {
  utl::error FLW 962 "The lane tables hold [dict size $worst] candidates, not [expr {[llength $candidates] ** 2}]."
}
set best ""
dict for {key slack} $worst {
  if {$best eq "" || $slack > [dict get $worst $best]} {
    set best $key
  }
}
foreach inst $delay_cells master $best {
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch 1
}
utl::info FLW 963 [format "fwd_clk delay cells %s, worst lane slack %.1f ps over both corners." $best [dict get $worst $best]]

detailed_placement
check_placement -verbose
source $::env(CHANNEL_ROOT)/flow/common/supply_connect.tcl
write_db $::env(LANE_OUT)
