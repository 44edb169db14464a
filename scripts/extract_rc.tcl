# Parasitics of one routed level at one RC corner, for flat timing

foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_RULES EXTRACT_SCALE EXTRACT_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "extract_rc.tcl: $name is not set"
    }
}
foreach path [concat $::env(EXTRACT_LEFS) $::env(EXTRACT_DEF) $::env(EXTRACT_RULES)] {
    if {![file readable $path]} {
        error "extract_rc.tcl: no file $path"
    }
}

# Layout
# The routed database is read from its DEF, since the router's own database format is newer
# than this OpenROAD reads. Cut resistances come from the technology LEF.
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)

# RC corner
# The rules are nominal. EXTRACT_SCALE gives the corner's resistance and capacitance factors.
lassign $::env(EXTRACT_SCALE) resistance capacitance
adjust_rc -res_factor $resistance -cc_factor $capacitance -gndc_factor $capacitance
write_spef $::env(EXTRACT_SPEF).part
file rename -force $::env(EXTRACT_SPEF).part $::env(EXTRACT_SPEF)
puts "extract_rc: wrote $::env(EXTRACT_SPEF)"

# Netlist of the same layout
# Antenna diodes stand in the DEF and the parasitics but not in the router's netlist, so the
# netlist that goes with the parasitics is written here. Cells without signal pins (fill) are
# left out.
if {[info exists ::env(EXTRACT_NETLIST)] && $::env(EXTRACT_NETLIST) ne ""} {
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
    write_verilog -remove_cells $physical $::env(EXTRACT_NETLIST).part
    file rename -force $::env(EXTRACT_NETLIST).part $::env(EXTRACT_NETLIST)
    puts "extract_rc: wrote $::env(EXTRACT_NETLIST)"
}
