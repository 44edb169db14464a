# Steps ahead of global placement, in the order of PRE_GLOBAL_PLACE_HOOK_SOURCES: the register
# regions, then the blockages of the utilization runs
foreach script $::env(PRE_GLOBAL_PLACE_HOOK_SOURCES) {
  source $script
}
