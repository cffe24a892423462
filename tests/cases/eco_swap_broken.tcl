# Bad input for the top's metal-free ECO round (flow/top/eco_swap.tcl): one cell
# is moved by a placement site before the round's own check, which must then stop
# with FLW-0966. Run through the flow's 'run' target with RUN_SCRIPT set to this
# file and the round's own settings (make top-eco-broken).
proc eco_swap_test_edit {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
    utl::info FLW 969 "ECO swap test: [$inst getName] moved by one site."
    return
  }
}
source [file join $::env(ECO_ROOT) flow/top/eco_swap.tcl]
