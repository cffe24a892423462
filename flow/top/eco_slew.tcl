# Drivers of the nets that break the slew limit on the extraction, upsized ahead
# of the top's ECO repair (sourced by flow/top/eco_reroute.tcl)
#
# The round's repair_design buffers a net from its estimated wire, a straight
# line between the pins. On top-final-8 it found the long routes and left them:
# wire13180, a BUFx3 at the north edge, drove 184 um of M7 over a partition to
# wire13179/A (0.3553 ns at SS, limit 0.32), and two more such nets stayed over
# the limit at sign-off. Here the driver of every pin that the extraction puts
# over the limit (eco_before_slew.txt, written by the round before its edits) is
# swapped to the strongest buffer of its threshold voltage. The repair that
# follows sees the new driver on the same wires.
proc eco_slew_upsize {report} {
  set block [ord::get_db_block]
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream
  set violators 0
  set upsized 0
  foreach line $lines {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      utl::error FLW 958 "ECO slew: line not read in $report: $line"
    }
    incr violators
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
      utl::error FLW 957 "ECO slew: no pin $pin_name."
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net isDoNotTouch]} continue
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} $master -> vt]} continue
    set strongest [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt]
    if {$strongest eq "NULL" || $master eq [$strongest getName]} continue
    $inst swapMaster $strongest
    utl::info FLW 959 "ECO slew: [$inst getName] $master -> [$strongest getName] for $pin_name."
    incr upsized
  }
  utl::info FLW 956 "ECO slew: $violators pins over the limit on the extraction, $upsized drivers upsized."
}
eco_slew_upsize $::env(REPORTS_DIR)/eco_before_slew.txt
