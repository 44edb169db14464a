# One hand-off SDC read onto its level's netlist, with its worst slack at the slow corner

foreach name {CHECK_LIBERTY CHECK_NETLIST CHECK_TOP CHECK_SPEF CHECK_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_handoff_sdc.tcl: $name is not set"
    }
}

foreach path $::env(CHECK_LIBERTY) {
    read_liberty $path
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "check_handoff_sdc: read $::env(CHECK_SDC)"
