# Supply pins of cells added since the grid (repair buffers, clock buffers).
# global_connect skips dont_touch cells, so the lane cells are released for it
# and held again afterwards.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
