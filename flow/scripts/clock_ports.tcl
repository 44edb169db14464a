# Clock ports with more loads than a cluster
#
# The tree builder keeps the cells that it places within the kit's fanout limit of 8, but may
# hang more first-level buffers than that on a clock port itself: rec_clk drove ten in clean run
# c10 and failed sign-off's fanout limit. Such a port's loads are split by position into even
# groups, each behind one buffer beside the port, so that every branch gains the same stage.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set core_top [[$block getCoreArea] yMax]

foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set net [$block findNet [get_full_name $port]]
    set loads [lsort -integer -index 1 [lmap iterm [$net getITerms] {
      list $iterm [lindex [[$iterm getInst] getLocation] 0]
    }]]
    set count [llength $loads]
    if { $count <= $::env(CTS_CLUSTER_SIZE) } {
      continue
    }

    # Groups of near-equal size, in order along x
    set groups [expr { ($count + $::env(CTS_CLUSTER_SIZE) - 1) / $::env(CTS_CLUSTER_SIZE) }]
    set bterm [lindex [$net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] found port_x port_y
    set y [expr { $port_y < ($core_bottom + $core_top) / 2 ? $core_bottom : $core_top }]
    for { set group 0 } { $group < $groups } { incr group } {
      set first [expr { $group * $count / $groups }]
      set last [expr { ($group + 1) * $count / $groups - 1 }]
      set pins [lmap load [lrange $loads $first $last] { [lindex $load 0] getName }]
      set new [insert_buffer -buffer_cell $::env(CLOCK_PORT_CELL) -load_pins [get_pins $pins] \
        -location [list [expr { double($port_x) / $micron }] [expr { double($y) / $micron }]] \
        -buffer_name [get_full_name $port]_port -net_name [get_full_name $port]_port]
      puts [format "clock_ports: %s loads %d to %d behind %s" [get_full_name $port] $first $last [get_full_name $new]]
    }
  }
}
