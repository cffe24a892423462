# SRAM clock pins off the tree builder's nets, PRE_CTS_TCL
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers around them. Their clock pins are taken off here
# and hung on the register tree's leaves after it is built (post_cts.tcl).
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "scmp_channel"} continue
  set clock_pin [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}
utl::info FLW 970 "[dict size $::sram_clock_nets] SRAM clock pins taken off for the tree."

# The tree builder rewires the root gates' outputs, so they are released here
# and held again after the tree.
set ::held_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend ::held_gates [$inst getName]
    $inst setDoNotTouch 0
  }
}
utl::info FLW 973 "[llength $::held_gates] root clock gates released for the tree."

# Pixel-domain registers of the top to their partition's pix_clk pin
# Global placement put the pixel reset synchronizers and clock-control registers
# of each channel south of its partition, beside the core logic that feeds them,
# and two of them north of it: their tree then ran round the partition, and on
# top-final-6 the latest of them came 108 and 125 ps after the partition's own
# pixel registers (pixel clocks 0 and 1, flat). They are moved into the north
# strip's window beside the pin, so that the tree for them is a few microns long.
# Their inputs from the core clock are crossings with a bound of one pixel period.
proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pixel_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set port [clock_port [$clock getNet]]
  if {[regexp {^pix_clk(\d)$} $port -> channel]} {
    dict lappend pixel_registers $channel $inst
  }
}
foreach channel [lsort [dict keys $pixel_registers]] {
  set partition [$block findInst u_channel$channel]
  lassign [[$partition findITerm pix_clk] getAvgXY] found pin_x pin_y
  set base_y [expr {[[$partition getBBox] yMax] + round(1.0 * $dbu)}]
  set index 0
  foreach inst [dict get $pixel_registers $channel] {
    set x [expr {$pin_x + round((($index % 4) - 2) * 1.5 * $dbu)}]
    set y [expr {$base_y + ($index / 4) * round(0.54 * $dbu)}]
    $inst setLocation $x $y
    incr index
  }
  utl::info FLW 975 "$index pixel registers of channel $channel moved beside u_channel$channel/pix_clk."
}
detailed_placement
