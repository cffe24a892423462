# Core clock trim for the metal-free ECO round (flow/top/eco_swap.tcl):
# threshold-voltage swaps of the core tree's own buffers, so that the flat
# insertion and skew fall inside the specification's limits (600 ps and 100 ps)
# without a cell moving or a wire changing.
#
# The tree stage balances the flat sinks from placement estimates
# (flow/top/clock_balance.tcl). On top-final-10's routed database the flat core
# clock at SS (own check) ran from 478.3 ps (channel 3's link registers, behind a
# slew buffer) to 609.6 ps (one register of channel 3's signature SRAM, 91 ps
# behind a slew buffer on a long wire), and the partitions' pins lay 34 ps apart.
# A manual trial of nine twins on top-final-10 (SLVT on the late branches, RVT on
# the early leaf) read 498.9 to 593.7 ps flat with setup unchanged.
#
# Here that is done from the routed database's own timing, at the slow corner,
# where the limits bind:
# - a register or SRAM clock pin counts at its late arrival; a partition's clock
#   pin at its arrival plus the partition's own insertion range from its slow
#   view (min_clock_tree_path to max_clock_tree_path) plus an offset. The view
#   is written from the partition alone; on top-final-10 flat timing read channel
#   2's latest leaf (593.4 ps) 16 to 28 ps after its pin's arrival (between the
#   top driver's output, 310.2 ps, and the partition's first buffer, 322.4 ps)
#   plus the view's 254.8 ps. Which part of that is the clock slew at the pin
#   was not measured apart; the offset is ECO_CLOCK_TRIM's fourth figure;
# - while the latest sink is over the insertion target, or the range over the
#   skew target, a buffer on the latest sink's branch takes its faster twin, or
#   one on the earliest sink's branch its slower twin: the deepest buffer whose
#   own sinks keep clear of the other end of the range;
# - a swap stays only when it lowers the excess over the targets, leaves no worse
#   setup (slow) or hold (fast) than before the trim or than zero, and leaves no
#   clock pin over the tree's worst slew before the trim plus 1 ps (on
#   top-final-11 the SRAM register's slew buffer took 68.6 ps to a ceiling of
#   68.5 with no tolerance, and its swap was undone).

namespace eval clock_trim {
  variable view {}
  variable nodes {}
  variable sinks {}
  variable tried {}
}

# partition insertion range at the slow corner, from its view: {early late}
proc clock_trim::read_view {path pin} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp "pin\\(\"$pin\"\\) \{(.*?)\n    \}" $text -> body]} {
    utl::error FLW 990 "Clock trim: no pin $pin in $path."
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $body -> value]} {
      utl::error FLW 991 "Clock trim: no $kind on $pin in $path."
    }
    lappend values $value
  }
  return $values
}

proc clock_trim::sta_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc clock_trim::arrival {iterm} {
  set value [get_property [sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $value] || $value < -1e20 || $value > 1e20} {
    return ""
  }
  return $value
}

# The tree below a clock port: nodes (clock cells) with their parent, and sinks
# {iterm node offset_early offset_late} under the node that drives them.
proc clock_trim::build {port partition_pin} {
  variable view
  variable nodes
  variable sinks
  set block [ord::get_db_block]
  set nodes {}
  set sinks {}
  set queue [list [list [[$block findBTerm $port] getNet] ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parent
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set output ""
      if {[regexp {^(BUF|INV|CKINV)} $name]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $name] && [[$load getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne ""} {
        dict set nodes [$inst getName] $parent
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [$inst getName]]
        }
      } elseif {[$master isBlock] && [[$load getMTerm] getName] eq $partition_pin && [llength $view]} {
        lappend sinks [list $load $parent {*}$view]
      } else {
        # a register's or an SRAM's clock pin; other loads are not sinks
        set lib_port [[sta_pin $load] liberty_port]
        if {$lib_port ne "NULL" && $lib_port ne "" && [get_property $lib_port is_clock]} {
          lappend sinks [list $load $parent 0 0]
        }
      }
    }
  }
  utl::info FLW 992 "Clock trim: $port has [dict size $nodes] clock cells above [llength $sinks] sinks."
}

# {value sink_index} of the earliest and latest flat arrival, and each node's
# range {low high} of its sinks
proc clock_trim::measure {} {
  variable nodes
  variable sinks
  set low {1e9 -1}
  set high {-1e9 -1}
  set ranges {}
  set index 0
  foreach sink $sinks {
    lassign $sink iterm node early late
    set arrival [arrival $iterm]
    if {$arrival ne ""} {
      set sink_low [expr {$arrival + $early}]
      set sink_high [expr {$arrival + $late}]
      if {$sink_low < [lindex $low 0]} {
        set low [list $sink_low $index]
      }
      if {$sink_high > [lindex $high 0]} {
        set high [list $sink_high $index]
      }
      while {$node ne ""} {
        if {[dict exists $ranges $node]} {
          lassign [dict get $ranges $node] node_low node_high
          dict set ranges $node [list [expr {min($node_low, $sink_low)}] [expr {max($node_high, $sink_high)}]]
        } else {
          dict set ranges $node [list $sink_low $sink_high]
        }
        set node [dict get $nodes $node]
      }
    }
    incr index
  }
  return [list $low $high $ranges]
}

proc clock_trim::excess {low high insertion skew} {
  return [expr {max(0.0, $high - $insertion) + max(0.0, $high - $low - $skew)}]
}

proc clock_trim::worst {delay corner} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# worst slew at the clock pins of the sinks
proc clock_trim::worst_sink_slew {} {
  variable sinks
  set worst 0.0
  foreach sink $sinks {
    set value [get_property [sta_pin [lindex $sink 0]] slew_max]
    if {[string is double -strict $value]} {
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

# the branch from a sink's driving node up to the port, deepest first
proc clock_trim::branch {sink} {
  variable nodes
  set chain {}
  set node [lindex $sink 1]
  while {$node ne ""} {
    lappend chain $node
    set node [dict get $nodes $node]
  }
  return $chain
}

# Trims until the targets are met or no swap helps. Returns the count of swaps.
proc clock_trim::run {insertion skew max_swaps} {
  variable sinks
  variable tried
  set block [ord::get_db_block]
  set setup_floor [expr {min(0.0, [worst max slow])}]
  set hold_floor [expr {min(0.0, [worst min fast])}]
  set slew_ceiling [expr {[worst_sink_slew] + 1.0}]
  lassign [measure] low high ranges
  set start_low [lindex $low 0]
  set start_high [lindex $high 0]
  utl::info FLW 993 [format "Clock trim: flat core clock %.1f to %.1f ps at the slow corner before (targets %.1f and %.1f ps), setup floor %.1f, hold floor %.1f, clock pin slew ceiling %.1f ps." \
    $start_low $start_high $insertion $skew $setup_floor $hold_floor $slew_ceiling]
  set swapped 0
  set tried {}
  while {$swapped < $max_swaps} {
    set cost [excess [lindex $low 0] [lindex $high 0] $insertion $skew]
    if {$cost <= 0.0} break
    # candidates: the late branch first when the insertion is over
    set candidates {}
    set late_branch [branch [lindex $sinks [lindex $high 1]]]
    set early_branch [branch [lindex $sinks [lindex $low 1]]]
    set late_candidates {}
    foreach node $late_branch {
      lassign [dict get $ranges $node] node_low node_high
      if {$node in $early_branch || $node_low < [lindex $low 0] + $skew / 10.0} continue
      lappend late_candidates [list $node faster]
    }
    set early_candidates {}
    foreach node $early_branch {
      lassign [dict get $ranges $node] node_low node_high
      if {$node in $late_branch || $node_high > [lindex $high 0] - $skew / 10.0} continue
      lappend early_candidates [list $node slower]
    }
    if {[lindex $high 0] > $insertion} {
      set candidates [concat $late_candidates $early_candidates]
    } else {
      set candidates [concat $early_candidates $late_candidates]
    }
    set kept 0
    foreach candidate $candidates {
      lassign $candidate node direction
      if {[dict exists $tried $node,$direction]} continue
      dict set tried $node,$direction 1
      set inst [$block findInst $node]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set twin [vt_twin [$inst getMaster] $direction]
      if {$twin eq ""} continue
      set from [[$inst getMaster] getName]
      $inst swapMaster $twin
      lassign [measure] new_low new_high new_ranges
      set new_cost [excess [lindex $new_low 0] [lindex $new_high 0] $insertion $skew]
      set reason ""
      if {$new_cost >= $cost - 0.05} {
        set reason [format "excess %.1f -> %.1f ps" $cost $new_cost]
      } elseif {[set setup [worst max slow]] < $setup_floor} {
        set reason [format "setup %.1f ps" $setup]
      } elseif {[set hold [worst min fast]] < $hold_floor} {
        set reason [format "hold %.1f ps" $hold]
      } elseif {[set slew [worst_sink_slew]] > $slew_ceiling} {
        set reason [format "clock pin slew %.1f ps" $slew]
      }
      if {$reason ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $from]
        puts $::swaps "$node $from -> [$twin getName] undone: $reason"
        continue
      }
      puts $::swaps [format "%s %s -> %s clock trim: flat core clock %.1f to %.1f ps" $node $from [$twin getName] \
        [lindex $new_low 0] [lindex $new_high 0]]
      set low $new_low
      set high $new_high
      set ranges $new_ranges
      incr swapped
      set kept 1
      break
    }
    if {!$kept} break
  }
  utl::info FLW 994 [format "Clock trim: %d swaps; flat core clock %.1f to %.1f ps at the slow corner after (%.1f to %.1f before)." \
    $swapped [lindex $low 0] [lindex $high 0] $start_low $start_high]
  return $swapped
}
