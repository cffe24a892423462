# Scan chains by location, one per clock domain, POST_GLOBAL_PLACE_TCL
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] scan_chains.tcl]
set members [scan_members]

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

  # What scan_in drove before, a partition's chain or scan_out, follows the
  # last flop.
  set previous [inner_net scan_in\[$chain\]]
  set former_loads {}
  foreach load [$previous getITerms] {
    if {[$load isInputSignal]} {
      lappend former_loads $load
    }
  }
  set former_ports {}
  foreach bterm [$previous getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend former_ports $bterm
    }
  }

  # scan_in to the first flop, each QN to the next SI
  foreach entry $order {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  if {[llength $former_loads] || [llength $former_ports]} {
    foreach load $former_loads {
      $load disconnect
      $load connect $previous
    }
    foreach bterm $former_ports {
      $bterm disconnect
      $bterm connect $previous
    }
    utl::info FLW 934 "Scan chain $chain: [llength $order] flops ahead of [llength $former_loads] pins and [llength $former_ports] ports."
    continue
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
  utl::info FLW 932 "Scan chain $chain: [llength $order] flops."
}

# no scan input left open
foreach inst [$block getInsts] {
  set input [$inst findITerm SI]
  if {$input ne "NULL" && [$input getNet] eq "NULL"} {
    utl::error FLW 933 "Scan flop [$inst getName] has no scan input."
  }
}
estimate_parasitics -placement
