# Metal-free ECO round on the routed top: threshold-voltage swaps only, run
# through the flow's 'run' target (top.mk, top-eco). Reads ECO_ODB, ECO_SDC and
# ECO_SPEF (the extraction that flow/common/eco.tcl writes with ECO_EXTRACT), and
# writes 5_route.odb and 5_route.sdc into the results folder of the flow variant
# 'eco', from which the flow's final stage writes the final database.
#
# The platform's LVT, RVT and SLVT twins of a cell share their outline, pins and
# blockages and differ only in the implant layers, so a swap moves no cell and no
# wire. The round before this one (flow/common/eco.tcl) repaired with new cells and
# routed every net again, which on this machine costs more than two hours, and its
# new wires moved the slack it had repaired (top-final-8: every endpoint 10 ps
# clear in the round, setup -6.7 ps and hold -10.6 ps at sign-off). top-final-9's
# routed database missed only by swap-sized amounts at sign-off: hold -2.7 ps at FF
# on 5 endpoints and 33 pins over the 0.32 ns slew limit at SS (worst 0.3646 ns).
#
# - Setup (first, and again after the clock trim): on every path at the slow corner
#   with less than ECO_SETUP_TARGET ps, the data-path cell with the longest stage
#   takes its next faster twin, undone when its pins then hold less than
#   ECO_HOLD_MARGIN ps at the fast corner. Up to twelve rounds, one cell a path a
#   round.
# - Slew: the driver of every pin over the limit less ECO_SLEW_MARGIN percent
#   (here, by a design-level limit that this session alone sets) takes its next
#   faster twin (RVT to LVT, LVT to SLVT), up to three rounds.
# - Hold: on every path at the fast corner with less than ECO_HOLD_MARGIN ps, the
#   data-path cell with the most setup slack takes its next slower twin (SLVT to
#   LVT, LVT to RVT); the swap is undone when the cell's pins then hold less than
#   ECO_SETUP_MARGIN ps of setup slack at the slow corner. Up to eight rounds.
# - Core clock (ECO_CLOCK_TRIM, after the first setup pass): clock buffers take a twin until
#   the flat core clock is inside its targets (flow/top/clock_trim.tcl).
# Every swap is written to eco_swaps.txt in the reports folder. The round stops
# when a cell has moved or a net's wire has changed, which a swap must not do.
source $::env(SCRIPTS_DIR)/util.tcl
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
set reports $::env(REPORTS_DIR)
set swaps [open $reports/eco_swaps.txt w]

# what each cell and net was before the round
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [$inst getOrient]]
}
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  # the wire's record and its count of path entries
  return [list [$wire getId] [$wire length]]
}
array set wires {}
foreach net [$block getNets] {
  set wires([$net getName]) [wire_signature $net]
}

proc eco_swap_figures {tag} {
  set f [open $::env(REPORTS_DIR)/eco_swap_$tag.txt w]
  foreach corner $::env(CORNERS) {
    set figures {}
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
      lappend figures [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    }
    set line [format "ECO swap %s %s: worst setup %s ps, worst hold %s ps" $tag $corner {*}$figures]
    utl::info FLW 960 $line
    puts $f $line
  }
  set line "ECO swap $tag: [sta::max_slew_violation_count] slew violations"
  utl::info FLW 961 $line
  puts $f $line
  close $f
}

# the twin of a master in another threshold voltage, or "" when there is none of
# the same outline
proc vt_twin {master direction} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base vt]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $order $index]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}

proc swap_to {inst twin reason} {
  set from [[$inst getMaster] getName]
  $inst swapMaster $twin
  puts $::swaps "[$inst getName] $from -> [$twin getName] $reason"
  return $from
}

eco_swap_figures before

set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# setup: the slowest stage of each path under ECO_SETUP_TARGET ps at the slow
# corner takes a faster twin, while its pins keep ECO_HOLD_MARGIN ps of hold
proc pin_hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
set setup_target $::env(ECO_SETUP_TARGET)
set setup_faster 0
set setup_undone 0
set tried_setup {}
proc setup_swaps {pass} {
  global block swaps setup_target hold_margin setup_faster setup_undone tried_setup
  for {set round 1} {$round <= 12} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $setup_target -sort_by_slack]
    # cells and stage delays first, swaps after (found paths go stale)
    set candidates {}
    foreach path $paths {
      set endpoint [get_full_name [get_property $path endpoint]]
      set stages {}
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          set inst [sta::sta_to_db_inst [$pin instance]]
          set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [get_property $pin lib_pin_name]]}]
          # data cells only: the clock tree is the trim's
          if {$inst ne "NULL" && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]
              && $iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"
              && [vt_twin [$inst getMaster] faster] ne ""} {
            lappend stages [list [$inst getName] [expr {$arrival - $previous}]]
          }
        }
        set previous $arrival
      }
      lappend candidates [list $endpoint [lsort -real -decreasing -index 1 $stages]]
    }
    set swapped 0
    foreach entry $candidates {
      lassign $entry endpoint stages
      foreach stage $stages {
        set name [lindex $stage 0]
        if {[dict exists $tried_setup $name]} continue
        dict set tried_setup $name 1
        set inst [$block findInst $name]
        set twin [vt_twin [$inst getMaster] faster]
        if {$twin eq ""} continue
        set from [swap_to $inst $twin "setup at $endpoint"]
        if {[pin_hold_slack $inst] < $hold_margin} {
          $inst swapMaster [[ord::get_db] findMaster $from]
          puts $swaps "$name back to $from: hold under $hold_margin ps"
          incr setup_undone
          continue
        }
        incr swapped
        break
      }
    }
    utl::info FLW 969 "ECO swap: setup $pass round $round, [llength $paths] paths under $setup_target ps, $swapped cells swapped to a faster twin."
    incr setup_faster $swapped
    if {$swapped == 0} break
  }
}
setup_swaps first
eco_swap_figures setup

# core clock trim (flow/top/clock_trim.tcl): ECO_CLOCK_TRIM gives the insertion
# and skew targets in ps, the most swaps, and the ps that a partition's leaves
# come after its pin's arrival plus its view's insertion
set trimmed 0
if {[env_var_exists_and_non_empty ECO_CLOCK_TRIM]} {
  source $::env(ECO_ROOT)/flow/top/clock_trim.tcl
  if {[llength $::env(ECO_CLOCK_TRIM)] != 4} {
    utl::error FLW 996 "Clock trim: ECO_CLOCK_TRIM needs four figures, not '$::env(ECO_CLOCK_TRIM)'."
  }
  lassign $::env(ECO_CLOCK_TRIM) trim_insertion trim_skew trim_swaps trim_partition
  set views [lsearch -all -inline $::env(SLOW_LIB_FILES) *scmp_channel_slow.lib]
  if {[llength $views] != 1} {
    utl::error FLW 995 "Clock trim: [llength $views] slow partition views in SLOW_LIB_FILES, one expected."
  }
  lassign [clock_trim::read_view [lindex $views 0] core_clk] view_early view_late
  set clock_trim::view [list [expr {$view_early + $trim_partition}] [expr {$view_late + $trim_partition}]]
  clock_trim::build core_clk core_clk
  set trimmed [clock_trim::run $trim_insertion $trim_skew $trim_swaps]
  eco_swap_figures trimmed
  setup_swaps second
}

# slew: the drivers of pins over the limit less the margin
set slew_limit [expr {320.0 * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set_max_transition $slew_limit [current_design]
set faster 0
for {set round 1} {$round <= 3} {incr round} {
  set report $reports/eco_swap_slew_$round.txt
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream
  set drivers {}
  foreach line $lines {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      utl::error FLW 962 "ECO swap: line not read in $report: $line"
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set db_net [$block findNet [get_full_name $net]]
    } elseif {[set port [$block findBTerm $pin_name]] ne "NULL"} {
      set db_net [$port getNet]
    } else {
      utl::error FLW 963 "ECO swap: no pin $pin_name."
    }
    if {$db_net eq "NULL"} continue
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    dict set drivers [$inst getName] $pin_name
  }
  set swapped 0
  dict for {name pin_name} $drivers {
    set inst [$block findInst $name]
    set twin [vt_twin [$inst getMaster] faster]
    if {$twin eq ""} continue
    swap_to $inst $twin "slew at $pin_name"
    incr swapped
  }
  utl::info FLW 964 "ECO swap: slew round $round, [dict size $drivers] drivers of pins over [format %.0f $slew_limit] ps, $swapped swapped to a faster twin."
  incr faster $swapped
  if {$swapped == 0} break
}
# the library's limit again for what follows and for the figures
set_max_transition 320 [current_design]

# hold: a slower twin on the data path, where setup allows
proc pin_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
set slower 0
set undone 0
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack]
  # A swap, or a slack read at a pin, updates the timing and leaves the found
  # paths stale (reading one then crashed the timer), so every path's cells are
  # read first, and slack and swaps come after.
  set candidates {}
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set names {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
      if {[vt_twin [$inst getMaster] slower] eq ""} continue
      lappend names [$inst getName]
    }
    lappend candidates [list $endpoint $names]
  }
  set chosen {}
  foreach entry $candidates {
    lassign $entry endpoint names
    set best ""
    set best_slack -1e9
    foreach name $names {
      set slack [pin_setup_slack [$block findInst $name]]
      if {$slack > $best_slack} {
        set best $name
        set best_slack $slack
      }
    }
    if {$best ne "" && $best_slack >= $setup_margin && ![dict exists $chosen $best]} {
      dict set chosen $best $endpoint
    }
  }
  set swapped 0
  dict for {name endpoint} $chosen {
    set inst [$block findInst $name]
    set twin [vt_twin [$inst getMaster] slower]
    if {$twin eq ""} continue
    set from [swap_to $inst $twin "hold at $endpoint"]
    if {[pin_setup_slack $inst] < $setup_margin} {
      $inst swapMaster [[ord::get_db] findMaster $from]
      puts $swaps "$name back to $from: setup under $setup_margin ps"
      incr undone
      continue
    }
    incr swapped
  }
  utl::info FLW 965 "ECO swap: hold round $round, [llength $paths] paths under $hold_margin ps, $swapped cells swapped to a slower twin."
  incr slower $swapped
  if {$swapped == 0} break
}
close $swaps

# a swap moves nothing (tests/cases/eco_swap_broken.tcl moves one cell here
# through eco_swap_test_edit, and the round must then stop)
if {[info procs eco_swap_test_edit] ne ""} {
  eco_swap_test_edit
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [list [$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 966 "ECO swap: $name was added or moved."
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists wires($name)] || $wires($name) ne [wire_signature $net]} {
    utl::error FLW 967 "ECO swap: the wire of $name changed."
  }
}
utl::info FLW 968 "ECO swap: $trimmed clock cells trimmed, $setup_faster cells to a faster twin for setup ($setup_undone undone), $faster for slew, $slower to a slower one, $undone swaps undone; no cell moved, no wire changed."
eco_swap_figures after

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
