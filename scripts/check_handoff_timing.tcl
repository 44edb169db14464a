# Port timing of one hand-off view at one corner: either a level's netlist with its parasitics, or
# its Liberty model placed alone in a wrapper. Both are timed under the same plain constraints, so
# that their figures can be compared port by port.

foreach name {CHECK_LIBERTY CHECK_NETLIST CHECK_TOP CHECK_CLOCKS CHECK_PERIOD CHECK_PORTS CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_handoff_timing.tcl: $name is not set"
    }
}
set out $::env(CHECK_OUT)
source [file join [file dirname [info script]] unannotated.tcl]
file mkdir $out

foreach path $::env(CHECK_LIBERTY) {
    read_liberty $path
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# Constraints
# Every clock gets one period and the clocks are asynchronous, so that a port's slack gives its
# setup time or its clock-to-output against its own clock alone. The block's budgets, derates and
# drivers stay out: the Liberty model holds none of them.
set period $::env(CHECK_PERIOD)
set clocks {}
foreach name $::env(CHECK_CLOCKS) {
    create_clock -name $name -period $period [get_ports $name]
    lappend clocks $name
}
if {[llength $clocks] > 1} {
    set_clock_groups -asynchronous {*}[concat {*}[lmap name $clocks { list -group $name }]]
}
set_propagated_clock [all_clocks]
set data_inputs [delete_from_list [all_inputs] [get_ports $clocks]]
set_input_transition 0.1 [all_inputs]
set_load 0.020 [all_outputs]
foreach name $clocks {
    set_input_delay 0.0 -clock $name -add_delay $data_inputs
    set_output_delay 0.0 -clock $name -add_delay [all_outputs]
}

# Parasitics and their annotation
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    report_parasitic_annotation -report_unannotated > $out/annotation.rpt
    set unannotated [open $out/unannotated.txt w]
    foreach driver [unannotated_drivers $out/annotation.rpt] {
        puts $unannotated "[lindex $driver 0] [lindex $driver 1]"
    }
    close $unannotated
}

# Figures of each port: direction, then the worst setup and hold slack in ns
set figures [open $out/ports.txt w]
foreach port [get_ports $::env(CHECK_PORTS)] {
    puts $figures "[get_full_name $port] [get_property $port direction]\
        [get_property $port slack_max] [get_property $port slack_min]"
}
close $figures

puts "check_handoff_timing: figures in $out"
