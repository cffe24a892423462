# Strong drivers for the data nets that cross the partition row, for the tree
# stage (post_cts.tcl), after its repair.
#
# The tree stage moves the top's pixel-domain registers into the north strip
# beside each partition's pix_clk pin (pre_cts.tcl), so their data from the core
# logic south of the partitions crosses the partition row. The partitions block
# M1 to M6, so such a net can cross only on M7, 87 um from the rows below
# the partitions to the north strip, with no place for a buffer between. Here
# the driver of every net with pins on both sides of the row, with the driver or
# a load above a partition's span, becomes a BUFx12f of its threshold voltage
# when it is a weaker buffer, or gets one beside it for the far loads when it is
# not a buffer. The net across is then held from later repair, since the
# routing stage's repair would otherwise put a weak wire buffer at its far end
# and leave the 87 um on that buffer's input.
# Returns the number of nets.
proc partition_row_drivers {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  set row_low ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "scmp_channel"} continue
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
    set row_low [$box yMin]
    set row_high [$box yMax]
  }
  if {$row_low eq ""} {
    utl::error FLW 950 "Partition row: no partition found."
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} continue
    lassign [$driver getAvgXY] found dx dy
    if {$dy > $row_low && $dy < $row_high} continue
    set north [expr {$dy >= $row_high}]
    set far {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
      lassign [$load getAvgXY] found lx ly
      if {!(($north && $ly <= $row_low) || (!$north && $ly >= $row_high))} continue
      set over 0
      foreach span $spans {
        lassign $span left right
        if {($lx > $left && $lx < $right) || ($dx > $left && $dx < $right)} {
          set over 1
        }
      }
      if {$over} {
        lappend far [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]
        set far_load $load
      }
    }
    if {![llength $far]} continue
    if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} {
      # a driver as strong already stays (a first trial swapped a BUFx16f down)
      if {$size >= 12} {
        $net setDoNotTouch 1
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
      $net setDoNotTouch 1
      utl::info FLW 951 [format "Partition row: net %s, %d loads across, driver %s %s -> BUFx12f." \
        [$net getName] [llength $far] [$inst getName] [$master getName]]
    } else {
      insert_buffer -net [get_nets [string map {\\ {}} [$net getName]]] -load_pins [get_pins $far] \
        -buffer_cell BUFx12f_ASAP7_75t_L -location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]] \
        -buffer_name ${prefix}buf_$count -net_name ${prefix}net_$count
      [$far_load getNet] setDoNotTouch 1
      utl::info FLW 951 [format "Partition row: net %s, %d loads across, a BUFx12f beside its driver %s." \
        [$net getName] [llength $far] [$inst getName]]
    }
    incr count
  }
  utl::info FLW 952 "$count nets across the partition row get a strong driver."
  return $count
}
