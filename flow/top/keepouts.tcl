# Root clock gates, then the keep-outs beside the placed macros, POST_MACRO_PLACE_TCL
source $::env(TOP_BUILD)/clock_gates.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set snap [expr {round(0.1 * $dbu)}]

# macros on the core's south edge, west to east, and the partitions
set row {}
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] <= $snap} {
    lappend row [list [$box xMin] [$box xMax] [$box yMax]]
  } else {
    lappend partitions $inst
  }
}
if {[llength $row] != 16 || [llength $partitions] != 4} {
  utl::error FLW 944 "Expected 16 SRAMs on the core's south edge and 4 partitions, found [llength $row] and [llength $partitions]."
}
set row [lsort -integer -index 0 $row]

# The global placer fills every gap in the SRAM row with the shared logic, which
# then crowds the pin channels that the hold buffers need after the tree. Soft
# blockages keep it out at placement, and the legalizer may still use the space.
set gaps 0
set west [list [$core xMin] [$core xMin] [$core yMin]]
foreach east [concat $row [list [list [$core xMax] [$core xMax] [$core yMin]]]] {
  set low [lindex $west 1]
  set high [lindex $east 0]
  if {$high > $low} {
    set top [expr {max([lindex $west 2], [lindex $east 2])}]
    set blockage [odb::dbBlockage_create $block $low [$core yMin] $high $top]
    $blockage setSoft
    incr gaps
  }
  set west $east
}
utl::info FLW 945 "Soft blockages over $gaps gaps of the SRAM row."

# The pocket above an SRAM lower than both its neighbours is such a gap too: the
# one above channel 2's icon SRAM, walled by SRAMs on three sides, overflowed in
# global routing (top-final-12).
set pockets 0
for {set index 1} {$index < [llength $row] - 1} {incr index} {
  lassign [lindex $row $index] low high top
  set ceiling [expr {min([lindex $row $index-1 2], [lindex $row $index+1 2])}]
  if {$ceiling - $top > $snap} {
    set blockage [odb::dbBlockage_create $block $low $top $high $ceiling]
    $blockage setSoft
    incr pockets
  }
}
utl::info FLW 949 "Soft blockages over $pockets pockets above the SRAM row."

# North strip: only the lane buffers and the pixel clock control of each channel
# belong there, beside the lane pins above the partition. Elsewhere the strip's rows
# are removed, so that the core logic that the crossings would pull in cannot go there.
# The rows are cut here, ahead of the taps, because the legalizer counts a tap under a
# placement blockage as off its row.
set margin [expr {round(4.0 * $dbu)}]
set windows {}
foreach inst $partitions {
  set box [$inst getBBox]
  set strip_low [$box yMax]
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$box yMax] - [$pin yMax] > $snap} continue
    set low [expr {$low eq "" ? [$pin xMin] : min($low, [$pin xMin])}]
    set high [expr {$high eq "" ? [$pin xMax] : max($high, [$pin xMax])}]
  }
  if {$low eq ""} {
    utl::error FLW 946 "Partition [$inst getName] has no pins on its north edge."
  }
  lappend windows [list [expr {$low - $margin}] [expr {$high + $margin}]]
}
set windows [lsort -integer -index 0 $windows]

set strip_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $strip_low - $snap} {
    lappend strip_rows $row
  }
}
foreach row $strip_rows {
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set sites [$row getSiteCount]
  odb::dbRow_destroy $row
  set index 0
  foreach window $windows {
    lassign $window low high
    set first [expr {max(0, int(ceil(double($low - $origin_x) / $step)))}]
    set last [expr {min($sites, int(floor(double($high - $origin_x) / $step)))}]
    if {$last <= $first} continue
    odb::dbRow_create $block ${name}_lane$index $site [expr {$origin_x + $first * $step}] $origin_y \
      $orient HORIZONTAL [expr {$last - $first}] $step
    incr index
  }
}
utl::info FLW 947 "North strip: [llength $strip_rows] rows kept only above the lane pins of [llength $windows] partitions."
