# Supply pins of scmp_top at the SoC's bumps, after the grid is built

# The SoC feeds the grid through bumps on two interleaved 50 um arrays, one for each
# rail. Each bump becomes a pin on the M9 straps of its rail under a 16 um pad.
set bump_pitch 50.0
set bump_size 16.0
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m9 [[ord::get_db_tech] findLayer M9]
foreach {name kind offset} [list VDD POWER 0.0 VSS GROUND [expr {$bump_pitch / 2}]] {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType $kind
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pads 0
  for {set x [expr {$bump_pitch / 2 + $offset}]} {$x + $bump_size / 2 <= [$die xMax] / $unit} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_pitch / 2 + $offset}]} {$y + $bump_size / 2 <= [$die yMax] / $unit} {set y [expr {$y + $bump_pitch}]} {
      set pad [list [expr {round(($x - $bump_size / 2) * $unit)}] [expr {round(($y - $bump_size / 2) * $unit)}] \
                    [expr {round(($x + $bump_size / 2) * $unit)}] [expr {round(($y + $bump_size / 2) * $unit)}]]
      set bpin ""
      foreach strap $straps {
        set x0 [expr {max([lindex $strap 0], [lindex $pad 0])}]
        set y0 [expr {max([lindex $strap 1], [lindex $pad 1])}]
        set x1 [expr {min([lindex $strap 2], [lindex $pad 2])}]
        set y1 [expr {min([lindex $strap 3], [lindex $pad 3])}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        if {$bpin eq ""} {
          set bpin [odb::dbBPin_create $bterm]
          $bpin setPlacementStatus FIRM
          incr pads
        }
        odb::dbBox_create $bpin $m9 $x0 $y0 $x1 $y1
      }
    }
  }
  utl::info FLW 941 "$name: $pads bump pins on M9"
}
