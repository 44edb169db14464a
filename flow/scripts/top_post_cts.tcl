# Top's steps behind the clock tree: the partitions' reset branch, the keep-out over the FIFO for
# every route from here on, the bus repeaters, the clock balance on the placement they leave,
# then timing repair
set top_scripts [file dirname [info script]]
source [file join $top_scripts cells.tcl]
source [file join $top_scripts reset_branch.tcl]
source [file join $top_scripts fifo_keepout.tcl]
source [file join $top_scripts bus_repeaters.tcl]
source [file join $top_scripts clock_balance.tcl]
source [file join $top_scripts cts_repair.tcl]
