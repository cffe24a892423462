# South port buffers above the SRAM row, POST_GLOBAL_PLACE_TCL
# The south pins lie under the SRAMs, so the global placer pulls their buffers onto
# the macros and the legalizer then packs them into the pin channels, where the
# hold buffers of the SRAM inputs must go. Each buffer is moved to the first row
# above the SRAM row, straight north of its pin, and the pin's wire crosses the
# SRAMs on M5 or M7.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set snap [expr {round(0.1 * $dbu)}]

# top of the SRAM row, and the rows just above it, which the halo cuts over the macros
set row_top [$core yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] - [$core yMin] <= $snap} {
    set row_top [expr {max($row_top, [$box yMax])}]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $row_top && [$box yMin] < $row_top + 5 * $dbu} {
    lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
  }
}
set rows [lsort -integer -index 0 $rows]

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$pin yMin] > [$die yMin]} continue
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] ne "PLACED" || ![string match BUF* [[$inst getMaster] getName]]} continue
    if {[[$inst getBBox] yMin] > $row_top} continue
    foreach row $rows {
      lassign $row y low high
      if {$x >= $low && $x < $high} {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
        incr moved
        break
      }
    }
  }
}
utl::info FLW 948 "$moved south port buffers moved to the first row above the SRAM row."
