# Drivers that report_parasitic_annotation lists as unannotated, as {name net loads ports}
#
# A driver that drives no net or no load needs no parasitics, such as an SRAM's unused read port,
# so those are left out. A name the timer can't find comes back with the net "unknown".
proc unannotated_drivers {report} {
    set found {}
    set listed [open $report]
    while {[gets $listed line] >= 0} {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            lappend found [list $name unknown 0 0]
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        set ports [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {$loads || $ports} {
            lappend found [list $name [get_full_name $net] $loads $ports]
        }
    }
    close $listed
    return $found
}
