# Pin sides and keep-outs for place_pins, PRE_IO_PLACEMENT_TCL
source $::env(TOP_BUILD)/pin_placement.tcl

# The placer does not see every supply strap at the die's edge, so each strap that
# reaches the north or south edge on a pin layer is kept free of pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set excluded {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $::env(IO_PLACER_V)} continue
      foreach {edge reaches} [list bottom [expr {[$box yMin] <= [$die yMin]}] top [expr {[$box yMax] >= [$die yMax]}]] {
        if {!$reaches} continue
        set low [expr {double([$box xMin]) / $dbu - 0.05}]
        set high [expr {double([$box xMax]) / $dbu + 0.05}]
        lappend excluded -exclude [format "%s:%.3f-%.3f" $edge $low $high]
      }
    }
  }
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $excluded]
utl::info FLW 942 "Pins kept off [expr {[llength $excluded] / 2}] supply straps at the north and south edges."
