# Scan chains reordered on the built tree, from POST_CTS_TCL
# Each chain is walked again from its latest clocked leaf to its earliest, so
# that every hop reaches a flop clocked no later than the one before it and the
# shift paths need no hold buffers. Flops of a placement group (the lane fence)
# keep their place at the head of their chain.
source [file join [file dirname [info script]] scan_chains.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {5 * $dbu}]

# a load that continues the chain past its last flop: a port, a partition's
# scan input or a buffer towards a scan_out port
proc chain_continuation {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [string match scan_in* [[$iterm getMTerm] getName]]
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 2} {
      foreach load [$net getITerms] {
        set next_inst [$load getInst]
        if {[$load isInputSignal] && [[$next_inst getMaster] isBlock]} {
          return [string match scan_in* [[$load getMTerm] getName]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && [llength [$net getITerms]] == 1} {
        return 1
      }
    }
    set loads [$net getITerms]
    set inst ""
    foreach load $loads {
      if {[$load isInputSignal]} {
        set inst [$load getInst]
      }
    }
    if {$inst eq "" || [llength $loads] != 2} {
      return 0
    }
  }
  return 0
}

# The net past any buffers that repair put on a hop, where the next scan
# input hangs
proc past_buffers {net by_input} {
  set frontier [list $net]
  for {set depth 0} {$depth < 6} {incr depth} {
    set next {}
    foreach candidate $frontier {
      if {[dict exists $by_input [$candidate getName]]} {
        return $candidate
      }
      foreach load [$candidate getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    if {![llength $next]} {
      break
    }
    set frontier $next
  }
  return $net
}

dict for {chain insts} [scan_members] {
  # the chain as stitched, walked from scan_in
  set by_input {}
  foreach inst $insts {
    dict set by_input [[[$inst findITerm SI] getNet] getName] $inst
  }
  set net [inner_net scan_in\[$chain\]]
  set order {}
  while {1} {
    set reached [past_buffers $net $by_input]
    if {![dict exists $by_input [$reached getName]]} break
    set inst [dict get $by_input [$reached getName]]
    dict unset by_input [$reached getName]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $order] != [llength $insts]} {
    utl::error FLW 981 "Chain $chain reaches [llength $order] of its [llength $insts] flops from scan_in."
  }
  set last_net $net
  set tail_iterms {}
  foreach load [$last_net getITerms] {
    if {[$load isInputSignal] && [chain_continuation $load]} {
      lappend tail_iterms $load
    }
  }
  set tail_bterms {}
  foreach bterm [$last_net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend tail_bterms $bterm
    }
  }
  if {[llength $tail_iterms] + [llength $tail_bterms] == 0} {
    utl::error FLW 982 "Chain $chain has no continuation after its last flop."
  }

  # grouped head, then leaves from the latest to the earliest
  set head {}
  while {[llength $order] && [[lindex $order 0] getGroup] ne "NULL"} {
    lappend head [lindex $order 0]
    set order [lrange $order 1 end]
  }
  set leaves {}
  foreach inst $order {
    set pin [sta::find_pin [[$inst findITerm CLK] getName]]
    set latency [get_property $pin arrival_max_rise]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf [list $latency $inst]
  }
  set keyed {}
  dict for {leaf entries} $leaves {
    set total 0.0
    foreach entry $entries {
      set total [expr {$total + [lindex $entry 0]}]
    }
    set flops {}
    foreach entry $entries {
      set inst [lindex $entry 1]
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
    lappend keyed [list [expr {$total / [llength $entries]}] $flops]
  }
  set new_order {}
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    foreach flop [lindex $entry 1] {
      lappend new_order [lindex $flop 2]
    }
  }

  # restitch after the head, which stays as it is
  set previous [inner_net scan_in\[$chain\]]
  if {[llength $head]} {
    set previous [[[lindex $head end] findITerm QN] getNet]
  }
  foreach inst $new_order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  foreach load $tail_iterms {
    $load disconnect
    $load connect $previous
  }
  # a port that the last flop drove directly gets a buffer of its own
  foreach bterm $tail_bterms {
    set base [string map {[ {} ] {}} [$bterm getName]]
    set port_net [odb::dbNet_create $block ${base}_port]
    $bterm disconnect
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${base}_buffer]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 983 "Scan chain $chain: [llength $head] flops at the head, [llength $new_order] over [dict size $leaves] leaves, latest first."
}
