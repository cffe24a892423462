# Constraints of the partition's ECO session, ECO_PRE_TCL (flow/common/eco.tcl)
# As after the tree (post_cts.tcl): a session with both corners mixes them in the
# forwarded clock's latency (lane_pixel[10] read -122 ps in the repair after
# global routing of channel-final-7), so the lane is matched one corner at a time
# by lane_match.tcl, judged by the project's lane check and sign-off, and left
# out of this session's setup and hold repair. Its nets stay held (dont_touch)
# from the tree stage on.
set_false_path -to [get_ports {lane_pixel[*] lane_de lane_hs lane_vs}]
