# Fanout limit for the repair after global routing, PRE_GLOBAL_ROUTE_TCL
# A net that fans out to a hundred pins on thin lower metal loses its slew at the
# far pins: scan_en's leaves of 108 loads read 0.333 ns at sign-off (limit 0.32)
# with 68 ps at their driver. The repair splits every net over 32 loads.
set_max_fanout 32 [current_design]
