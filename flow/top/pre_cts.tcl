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
