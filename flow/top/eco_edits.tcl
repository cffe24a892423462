# The top's own edits in the ECO round, ECO_EDITS_TCL (flow/common/eco.tcl)
# Both are from top-final-1's sign-off run and the reads of its database that
# runs/top_route.rst records.
set block [ord::get_db_block]
set eco_dry [expr {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY)}]
set row_height 1080

# 1. Clock slew at far loads
# The tree's leaves and the branches above them end on long wires where their
# loads lie far from the driver: 199.8 ps at TT on the pixel reset synchronizers'
# clock pins (limit 60), 231 ps at u_channel3/ring_clk, and 170 ps at the leaf
# buffers under clkbuf_4_13__f_shared_clock_regs, 50 um north of it, whose eleven
# leaves then clocked their registers 60 to 78 ps after the others. On every
# clock net, the loads whose slew at the slow corner exceeds ECO_CLOCK_SLEW ps
# are grouped by place (ECO_CLOCK_REACH um) and each group gets a clock buffer of
# its own at its centre. Held nets (the lanes and forwarded clocks) are left.
# Buffers inside the tree count only over ECO_BRANCH_SLEW ps, so that the trunk
# keeps its balance and only branches as broken as that one change.
set clock_buffer BUFx12f_ASAP7_75t_L
set limit $::env(ECO_CLOCK_SLEW)
set branch_limit $::env(ECO_BRANCH_SLEW)
set reach [expr {$::env(ECO_CLOCK_REACH) * 1000}]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    lappend clock_nets $net
  }
}
set count 0
set moved_loads 0
foreach net $clock_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set slow {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set pin [get_pins [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]]
    set slew [get_property $pin slew_max]
    set in_tree [regexp {^(BUF|INV|CKINV)} [[[$load getInst] getMaster] getName]]
    if {$slew > ($in_tree ? $branch_limit : $limit)} {
      lassign [$load getAvgXY] found x y
      lappend slow [list $load $x $y $slew]
    }
  }
  # groups: each load joins the first group whose first load is within reach
  set groups {}
  foreach entry [lsort -real -index 1 $slow] {
    lassign $entry load x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex [lindex $groups $i] 0] first fx fy
      if {abs($x - $fx) + abs($y - $fy) <= $reach} {
        lset groups $i [concat [lindex $groups $i] [list $entry]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $entry]
    }
  }
  foreach group $groups {
    set sx 0
    set sy 0
    set pins {}
    set worst 0
    foreach entry $group {
      lassign $entry load x y slew
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      set worst [expr {max($worst, $slew)}]
      lappend pins [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]
    }
    set cx [expr {$sx / [llength $group] / 1000.0}]
    set cy [expr {$sy / [llength $group] / 1000.0}]
    utl::info FLW 994 [format "Clock net %s: %d loads up to %.1f ps, buffer at %.1f %.1f." \
      [$net getName] [llength $group] $worst $cx $cy]
    incr count
    incr moved_loads [llength $group]
    if {$eco_dry} continue
    set name eco_clkbuf_$count
    insert_buffer -net [get_nets [string map {\\ {}} [$net getName]]] -load_pins [get_pins $pins] \
      -buffer_cell $clock_buffer -location [list $cx $cy] -buffer_name $name -net_name eco_clknet_$count
    # the tool may append a number to the names given, so the new net is found
    # from a load
    [[lindex [lindex $group 0] 0] getNet] setSigType CLOCK
  }
}
utl::info FLW 995 "$count clock buffers for $moved_loads loads over $limit ps."

# 2. Supply drop in the first row above a macro
# The standard-cell grid's straps stop short of the first row above each SRAM,
# whose VDD rail is then fed only where the row leaves the macro's span: 3.21%
# of drop at delaybuf_46_core_clk (310.9, 86.1), in the row over the signature
# table's SRAM, where three clock buffers drew 69 of the row's 76 uW. Clock
# cells in the first ECO_CLEAR_ROWS rows above an SRAM move ECO_CLEAR_ROWS rows
# up, and the legalizer places them.
set clear [expr {$::env(ECO_CLEAR_ROWS) * $row_height}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "scmp_channel"} {
    lappend macros [$inst getBBox]
  }
}
set cleared 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax]} continue
    if {[$box yMin] >= [$macro yMax] && [$box yMin] < [$macro yMax] + $clear} {
      set shift $clear
      lassign [$inst getLocation] x y
      utl::info FLW 996 [format "Clock cell %s moves from %.2f %.2f by %.2f um." \
        [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$shift / 1000.0}]]
      if {!$eco_dry} {
        $inst setLocation $x [expr {$y + $shift}]
      }
      incr cleared
      break
    }
  }
}
utl::info FLW 997 "$cleared clock cells moved off the rows above SRAMs."
