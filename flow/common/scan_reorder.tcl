# Scan chains reordered on the built tree, from POST_CTS_TCL
# Each chain is walked again from its latest clocked leaf to its earliest, so
# that every hop reaches a flop clocked no later than the one before it and the
# shift paths need no hold buffers. Flops of a placement group (the lane fence)
# keep their place at the head of their chain.
source [file join [file dirname [info script]] scan_chains.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {5 * $dbu}]

# The chain's continuation past its last flop: a partition's scan input or a
# scan_out port, reached from the net through buffers alone. Buffers on the way
# may also feed logic (repair shares them), so the terminal is taken off its net
# and not the buffer.
proc chain_terminals {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach candidate $frontier {
      foreach bterm [$candidate getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm]
        }
      }
      foreach load [$candidate getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} {
          if {[string match scan_in* [[$load getMTerm] getName]]} {
            lappend found [list pin $load]
          }
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Buffers left driving nothing once a terminal or a scan input has moved go,
# with their nets, back towards the driver.
proc sweep_loadless_buffers {net} {
  while {$net ne "NULL" && $net ne ""} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# The net past any buffers that repair put on a hop, where the next scan
# input hangs. A hop across the top took eight (264 um from channel 3's
# prefetch registers to the ring station), so the walk goes 16 deep.
proc past_buffers {net by_input} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16} {incr depth} {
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
  set terminals [chain_terminals $last_net]
  if {[llength $terminals] != 1} {
    utl::error FLW 982 "Chain $chain has [llength $terminals] continuations after its last flop, not one."
  }
  lassign [lindex $terminals 0] kind terminal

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
  set freed {}
  foreach inst $new_order {
    set input [$inst findITerm SI]
    lappend freed [[$input getNet] getName]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  # The continuation hangs on a buffer of its own beside it, fed by the new last flop.
  lappend freed [[$terminal getNet] getName]
  if {$kind eq "port"} {
    set base [string map {[ {} ] {}} [$terminal getName]]
    set box [lindex [[lindex [$terminal getBPins] 0] getBoxes] 0]
    set x [$box xMin]
    set y [$box yMin]
  } else {
    set base [string map {[ {} ] {} / _} [$terminal getName]]
    lassign [$terminal getAvgXY] ok x y
  }
  set port_net [odb::dbNet_create $block ${base}_chain]
  set old_net [$terminal getNet]
  $terminal disconnect
  $terminal connect $port_net
  # A net that keeps the port's name but feeds only logic now would write out
  # as a second driver of the port.
  if {$kind eq "port" && [$old_net getName] eq [$terminal getName]} {
    set freed [lreplace $freed end end ${base}_logic]
    $old_net rename ${base}_logic
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${base}_chain_buffer]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach name [lsort -unique $freed] {
    sweep_loadless_buffers [$block findNet $name]
  }
  utl::info FLW 983 "Scan chain $chain: [llength $head] flops at the head, [llength $new_order] over [dict size $leaves] leaves, latest first."
}
