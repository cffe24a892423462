# The top's own edits in the ECO round, ECO_EDITS_TCL (flow/common/eco.tcl)
# Both are from top-final-1's sign-off run and the reads of its database that
# runs/top_route.rst records.
set block [ord::get_db_block]
set eco_dry [expr {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY)}]
set row_height 1080

# 1. Clock slew at far loads (flow/top/clock_slew.tcl), on the database's own
# extraction, with the limits ECO_CLOCK_SLEW, ECO_BRANCH_SLEW and ECO_CLOCK_REACH.
source $::env(ECO_ROOT)/flow/top/clock_slew.tcl
clock_slew_buffers $::env(ECO_CLOCK_SLEW) $::env(ECO_BRANCH_SLEW) $::env(ECO_CLOCK_REACH) eco_clk $eco_dry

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
