# Core clock balance over the flat sinks, for the tree stage (post_cts.tcl)
#
# The tree builder balances each clock gate's register tree against its macro
# tree with chains of delay buffers (delaybuf_*), taking a partition's clock pin
# as a sink with its Liberty insertion. On top-final-6 that left the top's
# registers 580 to 665 ps from core_clk at SS and the partitions' registers 507
# to 570 ps: six delay buffers (150 ps) ahead of the shared registers alone.
# Here those chains are taken out, and every branch point above them is padded
# again from the flat picture: a register or SRAM counts at its clock pin, a
# partition at its clock pin plus the middle of its own insertion (the slow
# view's clock tree paths). Each child of a branch point gets buffers until the
# middle of its sinks' range is within half a buffer of the latest child's.

namespace eval clock_balance {
  variable cone {}
  variable partition_middle {}
}

proc clock_balance::master {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc clock_balance::arrival {iterm} {
  set value [get_property [sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

proc clock_balance::sta_pin {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  return [get_pins $name]
}

# the partition's own insertion at the slow corner, read from its slow view
proc clock_balance::read_partition_view {path} {
  variable partition_middle
  set stream [open $path]
  set text [read $stream]
  close $stream
  foreach pin {core_clk} {
    if {![regexp "pin\\(\"$pin\"\\) \{(.*?)\n    \}" $text -> body]} {
      utl::error FLW 980 "No pin $pin in $path."
    }
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $body -> value]} {
        utl::error FLW 981 "No $kind on $pin in $path."
      }
      lappend values $value
    }
    lassign $values early late
    dict set partition_middle $pin [expr {($early + $late) / 2.0}]
    utl::info FLW 982 [format "Partition %s insertion at the slow corner %.1f to %.1f ps." $pin $early $late]
  }
}

# flat arrival range {min max count} of the sinks below a load pin
proc clock_balance::range {iterm} {
  variable partition_middle
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set arrival [arrival $iterm]
    if {$arrival eq ""} {
      return {1 -1 0}
    }
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $partition_middle $pin]} {
      set arrival [expr {$arrival + [dict get $partition_middle $pin]}]
    }
    return [list $arrival $arrival 1]
  }
  set output ""
  if {[regexp {^(BUF|INV|CKINV)} $name]} {
    set output [$inst findITerm Y]
  } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
    set output [$inst findITerm GCLK]
  }
  if {$output eq ""} {
    set arrival [arrival $iterm]
    if {$arrival eq ""} {
      return {1 -1 0}
    }
    return [list $arrival $arrival 1]
  }
  return [net_range [$output getNet]]
}

proc clock_balance::net_range {net} {
  set low 1e9
  set high -1e9
  set count 0
  if {$net eq "NULL"} {
    return [list $low $high 0]
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    lassign [range $load] child_low child_high child_count
    if {$child_count == 0} continue
    set low [expr {min($low, $child_low)}]
    set high [expr {max($high, $child_high)}]
    incr count $child_count
  }
  return [list $low $high $count]
}

# number of clock cells between a net and the clock's port
proc clock_balance::depth {net} {
  set depth 0
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    incr depth
  }
  return $depth
}

# Delay-buffer chains out; returns the nets that drove them.
proc clock_balance::remove_chains {pattern} {
  set block [ord::get_db_block]
  set heads {}
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set driver [[$input getFirstOutput] getInst]
    if {![string match $pattern [$driver getName]]} {
      lappend heads [$input getName]
    }
    foreach load [$output getITerms] {
      if {[$load getInst] eq $inst} continue
      $load disconnect
      $load connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  utl::info FLW 983 "$removed delay buffers taken out of [llength [lsort -unique $heads]] chains."
  return [lsort -unique $heads]
}

# Branch points: the chains' driving nets and every net above them.
proc clock_balance::branch_nets {heads} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $heads {
    set net [$block findNet $name]
    while {$net ne "NULL"} {
      dict set nets [$net getName] [depth $net]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  return [lsort -stride 2 -index 1 -integer -decreasing $nets]
}

proc clock_balance::pad {load count buffer} {
  set pin [sta_pin $load]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name clkbal_buf -net_name clkbal_net
    [$load getNet] setSigType CLOCK
  }
}

# Every net of a clock's tree below its port that drives a clock cell or a
# partition and at least one other load, with its depth.
proc clock_balance::tree_nets {port} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    set loads 0
    set cells 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      incr loads
      set output [cell_output $load]
      if {$output ne ""} {
        incr cells
        lappend queue [list [$output getNet] [expr {$depth + 1}]]
      } elseif {[[[$load getInst] getMaster] isBlock]} {
        incr cells
      }
    }
    if {$cells > 0 && $loads > 1} {
      dict set nets [$net getName] $depth
    }
  }
  return [lsort -stride 2 -index 1 -integer -decreasing $nets]
}

# the output of a buffer, inverter or clock gate on the clock path, or ""
proc clock_balance::cell_output {iterm} {
  set inst [$iterm getInst]
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|CKINV)} $name]} {
    set output [$inst findITerm Y]
  } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
    set output [$inst findITerm GCLK]
  } else {
    return ""
  }
  if {[$output getNet] eq "NULL"} {
    return ""
  }
  return $output
}

# Balance the children of every branch point, deepest first: the nets that
# drove the delay chains and those above them, or with 'tree' set every branch
# point of the port's tree. Only clock cells and partitions are padded; a
# register or SRAM on a branch point counts towards its latest child.
proc clock_balance::balance {heads buffer step tolerance {tree ""}} {
  set block [ord::get_db_block]
  set added 0
  set branches [expr {$tree ne "" ? [tree_nets $tree] : [branch_nets $heads]}]
  set estimated 0
  foreach {name depth} $branches {
    set net [$block findNet $name]
    if {!$estimated} {
      estimate_parasitics -placement
      set estimated 1
    }
    set children {}
    set latest -1e9
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [range $load] low high count
      if {$count == 0} continue
      set middle [expr {($low + $high) / 2.0}]
      set movable [expr {[cell_output $load] ne "" || [[[$load getInst] getMaster] isBlock]}]
      lappend children [list $load $middle $low $high $count $movable]
      set latest [expr {max($latest, $middle)}]
    }
    foreach child $children {
      lassign $child load middle low high count movable
      set short [expr {$latest - $middle}]
      set buffers [expr {int(floor($short / $step + 0.5))}]
      if {!$movable || $short <= $tolerance} {
        set buffers 0
      }
      if {$buffers == 0 && $tree ne ""} continue
      set label [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]
      utl::info FLW 984 [format "%s: %s, %d sinks %.1f to %.1f ps, %.1f ps short, %d buffers." \
        $name $label $count $low $high $short $buffers]
      if {$buffers > 0} {
        pad $load $buffers $buffer
        incr added $buffers
        set estimated 0
      }
    }
  }
  estimate_parasitics -placement
  utl::info FLW 985 "$added balance buffers added."
  return $added
}
