# Global routing layers and capacity
#
# Each layer keeps a share of its tracks (ROUTING_RESERVE) for the detailed router, which then
# finds room at the SRAMs' pin edges without long detours.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_RESERVE)
