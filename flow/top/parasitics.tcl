# Wire parasitics for estimates, LAYER_PARASITICS_FILE
source $::env(PLATFORM_DIR)/setRC.tcl

# The clock tree is routed on M5 and up, so its estimate takes M5 in place of the
# platform's 51 ohm/um average.
set_wire_rc -clock -layer M5
