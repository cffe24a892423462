# South port buffers, then scan chains, POST_GLOBAL_PLACE_TCL
source $::env(PROJECT_ROOT)/flow/top/port_buffers.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
