# Scan flops and the lane fence, POST_FLOORPLAN_TCL
source $::env(CHANNEL_ROOT)/flow/common/scan_swap.tcl

# Lane registers
# The lane registers, the forwarding gate and its delay cell are found from
# the lane ports back to the first register, through buffers and inverters.
# The gate's enable register comes along.
set block [ord::get_db_block]
set lane_cells {}
set pending {}
foreach port [get_ports {lane_pixel[*] lane_de lane_hs lane_vs fwd_clk}] {
  lappend pending [[$block findBTerm [get_name $port]] getNet]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[dict exists $lane_cells [$inst getName]]} continue
  dict set lane_cells [$inst getName] $inst
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend pending [[$inst findITerm CLK] getNet] [[$inst findITerm ENA] getNet]
  } elseif {[regexp {^(BUF|INV|HB)} $master]} {
    lappend pending [[$inst findITerm A] getNet]
  }
}
set lane_area 0
set registers 0
dict for {name inst} $lane_cells {
  set master [$inst getMaster]
  set lane_area [expr {$lane_area + [$master getWidth] * [$master getHeight]}]
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    incr registers
  }
}
set lane_ports [llength [get_ports {lane_pixel[*] lane_de lane_hs lane_vs}]]
if {$registers < $lane_ports} {
  utl::error FLW 921 "The $lane_ports lane ports lead back to only $registers registers."
}

# Lane fence
# The fence spans the lane pins under the north edge, centred on pix_clk, and
# holds the lane cells at half density, so the lane leaf stays one or two
# buffers from the clock pin.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set clock_pin [lindex [[$block findBTerm pix_clk] getBPins] 0]
set clock_x [[$clock_pin getBBox] xCenter]
set lane_x [list]
foreach port [get_ports {lane_pixel[*] lane_de lane_hs lane_vs fwd_clk}] {
  lappend lane_x [[[lindex [[$block findBTerm [get_name $port]] getBPins] 0] getBBox] xCenter]
}
set half_width [expr {max($clock_x - [tcl::mathfunc::min {*}$lane_x], [tcl::mathfunc::max {*}$lane_x] - $clock_x)}]
set rows [expr {int(ceil(2.0 * $lane_area / (2 * $half_width) / $row_height))}]
set left [expr {[$core xMin] + ($clock_x - $half_width - [$core xMin]) / $site_width * $site_width}]
set right [expr {[$core xMin] + ($clock_x + $half_width - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
set top [$core yMax]
set bottom [expr {$top - $rows * $row_height}]
set region [odb::dbRegion_create $block lane_output]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $left $bottom $right $top
set group [odb::dbGroup_create $block lane_output]
$region addGroup $group
dict for {name inst} $lane_cells {
  $group addInst $inst
}
# The lane's skew to fwd_clk rests on the pin buffers and delay cells as the
# RTL has them, so repair leaves those alone. The registers and the gate stay
# free, because scan_en and the clock must be buffered to them.
dict for {name inst} $lane_cells {
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach port [get_ports {lane_pixel[*] lane_de lane_hs lane_vs fwd_clk}] {
  [[$block findBTerm [get_name $port]] getNet] setDoNotTouch 1
}

utl::info FLW 922 [format "Lane fence: %d cells (%d registers), %.1f um2, %.2f x %.2f um at the north edge." \
  [dict size $lane_cells] $registers [expr {double($lane_area) / $dbu / $dbu}] \
  [expr {double($right - $left) / $dbu}] [expr {double($top - $bottom) / $dbu}]]
