# Global routing layers and capacity
#
# Each layer keeps a share of its tracks for the detailed router, which then finds room at the
# SRAMs' pin edges without long detours. ROUTING_RESERVE gives one share for every layer, or
# pairs of a layer and its share.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if { [llength $::env(ROUTING_RESERVE)] == 1 } {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_RESERVE)
} else {
  foreach { layer share } $::env(ROUTING_RESERVE) {
    set_global_routing_layer_adjustment $layer $share
  }
}
