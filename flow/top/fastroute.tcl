# Global routing layers and capacity of the top's routing stage and ECO round
# (FASTROUTE_TCL in flow/top/top.mk)
#
# The platform's setting takes a quarter of every layer's capacity off for the
# detailed router. top-final-9's first global route (tree stage of e50ff96) ended
# with 3 overflows in one cell at (279.3, 42.2) um, the north-east corner of
# channel 2's icon SRAM, where the icon data buffers moved out of the SRAM pin
# channels (flow/top/sram_channels.tcl) drop into the channel beside it; the
# router asked for 22%, which this file gives. Layer use is 11 to 32% a layer.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.22
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
