# Scan chains by location, one per clock domain, POST_GLOBAL_PLACE_TCL
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chain N runs from scan_in[N] to scan_out[N] through the flops of the Nth
# clock of SCAN_CLOCKS.
set chain_of {}
set index 0
foreach clock $::env(SCAN_CLOCKS) {
  dict set chain_of $clock $index
  incr index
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

# flops of each domain
set members {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_of $clock]} {
    utl::error FLW 931 "Scan flop [$inst getName] is clocked from '$clock', which has no chain."
  }
  dict lappend members [dict get $chain_of $clock] $inst
}

# Each chain snakes through rows of flops 5 um high, west to east and back,
# from the south edge up. Flops of a placement group (a fence) come first and
# in a row of their own, with any flop that enables a clock gate last, so that
# the hop out of the group never loads a register that drives a pin.
set band [expr {5 * $dbu}]
dict for {chain insts} $members {
  set grouped {}
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {[$inst getGroup] ne "NULL"} {
      set enables 0
      foreach load [[[$inst findITerm QN] getNet] getITerms] {
        set load_inst [$load getInst]
        if {[string match INV* [[$load_inst getMaster] getName]]} {
          foreach next [[[$load_inst findITerm Y] getNet] getITerms] {
            if {[[$next getMTerm] getName] eq "ENA"} {
              set enables 1
            }
          }
        } elseif {[[$load getMTerm] getName] eq "ENA"} {
          set enables 1
        }
      }
      lappend grouped [list $enables $x $inst]
      continue
    }
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 $grouped]]
  lappend order {*}[lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  # scan_in to the first flop, each QN to the next SI
  set previous [inner_net scan_in\[$chain\]]
  foreach entry $order {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low, so the tie gives way to the last flop.
  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    set tie_net $out_net
    set bterm [$block findBTerm scan_out\[$chain\]]
    $bterm disconnect
    $bterm connect $previous
  }
  set tie [$tie_net getFirstOutput]
  if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [$tie getInst]
  }
  if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
  utl::info FLW 932 "Scan chain $chain: [llength $order] flops on [lindex $::env(SCAN_CLOCKS) $chain]."
}

# no scan input left open
foreach inst [$block getInsts] {
  set input [$inst findITerm SI]
  if {$input ne "NULL" && [$input getNet] eq "NULL"} {
    utl::error FLW 933 "Scan flop [$inst getName] has no scan input."
  }
}
estimate_parasitics -placement
