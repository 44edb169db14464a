# Routed netlists of one level for hand-off, written from its final DEF

foreach name {HANDOFF_LEFS HANDOFF_DEF HANDOFF_NETLIST HANDOFF_PHYSICAL_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_netlist.tcl: $name is not set"
    }
}
foreach path [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_DEF)] {
    if {![file readable $path]} {
        error "handoff_netlist.tcl: no file $path"
    }
}

# Layout
# The DEF is read rather than the router's database, which this OpenROAD can't read. It also
# holds the antenna diodes that the router added, which the flow's own netlist lacks.
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Cells without signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}

# Netlists
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
puts "handoff_netlist: wrote $::env(HANDOFF_NETLIST) and $::env(HANDOFF_PHYSICAL_NETLIST)"
