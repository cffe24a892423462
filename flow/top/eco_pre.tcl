# Constraints of the top's ECO session, ECO_PRE_TCL (flow/common/eco.tcl)
# As after the tree (post_cts.tcl): a session with both corners mixes them in the
# forwarded clocks' latency, so the lanes are judged one corner at a time by the
# project's lane check and sign-off, and are left out of this session's repair.
# Their nets stay held (dont_touch) from the tree stage on.
set_false_path -to [get_ports lane*]
