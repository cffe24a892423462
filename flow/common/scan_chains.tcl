# Scan chain procedures shared by scan_stitch.tcl and scan_reorder.tcl

# Chain N runs from scan_in[N] to scan_out[N] through the flops of the Nth
# clock of SCAN_CLOCKS. SCAN_CHAINS pairs chains and clocks instead
# (4:core_clk), where some chains pass only through partitions.
proc scan_chain_of {} {
  set chain_of {}
  if {[info exists ::env(SCAN_CHAINS)]} {
    foreach pair $::env(SCAN_CHAINS) {
      lassign [split $pair :] chain clock
      dict set chain_of $clock $chain
    }
  } else {
    set index 0
    foreach clock $::env(SCAN_CLOCKS) {
      dict set chain_of $clock $index
      incr index
    }
  }
  return $chain_of
}

# The clock port behind a net, through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_sources
  set start $net
  while {![info exists clock_sources($net)]} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set clock_sources($net) [$bterm getName]
        break
      }
    }
    if {[info exists clock_sources($net)]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set clock_sources($net) ""
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set clock_sources($net) ""
      break
    }
  }
  set clock_sources($start) $clock_sources($net)
  return $clock_sources($net)
}

# The net that a port's pin leads to inside, past an inserted port buffer
proc inner_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[string match BUF* [[[$load getInst] getMaster] getName]] && [$load isInputSignal]} {
      return [[[$load getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# flops of each chain
proc scan_members {} {
  set chain_of [scan_chain_of]
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $chain_of $clock]} {
      utl::error FLW 931 "Scan flop [$inst getName] is clocked from '$clock', which has no chain."
    }
    dict lappend members [dict get $chain_of $clock] $inst
  }
  return $members
}
