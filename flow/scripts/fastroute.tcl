# Global routing layers and capacity
#
# Each layer keeps 30% of its tracks in reserve for the detailed router, which then finds room
# at the SRAMs' pin edges without long detours.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
