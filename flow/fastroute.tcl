# ----------------------------------------------------------------------------
# fastroute.tcl : global routing layers and capacity reserve
# ----------------------------------------------------------------------------

# M2 and M3 keep the platform's reserve of a quarter of their tracks for
# pin access.  M4 to M7 reach no cell pins, and their quarter reserve left
# 75 overflowing tracks in the bus channels, which detailed routing then
# cleared, so they keep a tenth.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
