# Every wire off ahead of the top's ECO repair, ECO_EDITS_TCL (flow/common/eco.tcl)
# The router then starts from the guides, as the routing stage did. On
# top-final-6 the round routed only its 80 changed nets: the router stopped twice
# with DRT-1231 on untouched neighbours whose pin access the new cells had taken,
# and each restart began again at 1,431 to 2,321 violations, most of them M1 and
# M2 spacing. A trial that also took off the nets beside the changed cells (959 in
# the partition, 3,232 at the top) kept 166 M1 and 322 M2 spacing violations
# through its passes, as the rest of the routing stood fixed around them. The
# repair that follows times the wires by the extraction read before. A round that
# then changes no cell leaves the design unrouted, and eco.tcl stops on that.
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 987 "ECO: the wires of $rerouted nets are taken off; the router starts from the guides."

# drivers of the extraction's slew violators upsized (flow/top/eco_slew.tcl)
source [file join [file dirname [info script]] eco_slew.tcl]
