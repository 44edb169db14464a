# Top's steps behind the clock tree, in the order of CTS_HOOK_SOURCES: shared cell tests, the
# clock ports' first stage, the partitions' reset branch, the keep-out over the FIFO for every
# route from here on, the bus repeaters, the large clock drivers onto the supply via stacks, the
# clock balance on the placement they leave, the drivers it made larger onto the stacks, then
# timing repair
foreach script $::env(CTS_HOOK_SOURCES) {
  source $script
}
