# Pre-global-route hook of the top's routing stage (PRE_GLOBAL_ROUTE_TCL in flow/top/top.mk)
#
# The flow sources FASTROUTE_TCL in its floorplan step only, and its routing step
# keeps the layer capacity set there. Given to the routing step alone, the top's
# 22% (flow/top/fastroute.tcl) was never applied: the global route of top-final-9
# in the whole make signoff of 7c6f701 again took 25% off each layer and ended with
# GRT-0116, 3 overflows (M4 1 and 2, M5 1) and the router's request for 22%. So the
# capacity is set here, ahead of the fanout limit that the partition's routing
# stage shares (flow/common/pre_global_route.tcl).
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] .. common pre_global_route.tcl]
