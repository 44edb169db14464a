# Constraints of one level in one mode (SIGNOFF_MODE), written out as plain SDC for hand-off

foreach name {HANDOFF_LIBERTY HANDOFF_NETLIST HANDOFF_TOP HANDOFF_SPEF HANDOFF_CONSTRAINTS HANDOFF_SDC SIGNOFF_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_sdc.tcl: $name is not set"
    }
}

foreach path $::env(HANDOFF_LIBERTY) {
    read_liberty $path
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# The port budgets count from the registers' mean clock arrival on the routed tree, so the
# parasitics are read before the constraints that look for the register nearest that mean.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
puts "handoff_sdc: wrote $::env(HANDOFF_SDC)"
