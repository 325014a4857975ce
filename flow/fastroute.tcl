# ======================================================================
# fastroute.tcl  Global routing layers and capacity
# ======================================================================

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Signals use M2 to M7; the clock tree is wired on M5 and M6, as the tree
# was sized for.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M5-M6
