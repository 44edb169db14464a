# Worst path to every endpoint of the flat design, for the timing classes, in one mode at one
# corner. Inputs as for flat_timing.tcl, and CLASSES_DELAY (max or min).

foreach name {FLAT_LIBERTY FLAT_NETLISTS FLAT_TOP FLAT_SPEF FLAT_SDC FLAT_OUT SIGNOFF_MODE CLASSES_DELAY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "timing_classes.tcl: $name is not set"
    }
}
set out $::env(FLAT_OUT)
file mkdir $out

# Design
foreach path $::env(FLAT_LIBERTY) {
    read_liberty $path
}
foreach path $::env(FLAT_NETLISTS) {
    read_verilog $path
}
link_design $::env(FLAT_TOP)

proc read_parasitics {pairs} {
    foreach {path file} $pairs {
        if {$path eq "."} {
            read_spef $file
        } else {
            read_spef -path $path $file
        }
    }
}
read_parasitics $::env(FLAT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_parasitics $::env(FLAT_SPEF)

# One line per endpoint: start, its cell, end, its cell, capturing clock, slack
proc cell_of { object } {
    if { [string first / [get_full_name $object]] < 0 } {
        return "port"
    }
    return [get_property [get_cells -of_objects $object] ref_name]
}

set delay $::env(CLASSES_DELAY)
set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
set channel [open $out/endpoints_$delay.tsv w]
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set clock [get_property $path endpoint_clock]
    set clock_name [expr { $clock in {"" NULL} ? "-" : [get_name $clock] }]
    puts $channel [join [list [get_full_name $start] [cell_of $start] [get_full_name $end] [cell_of $end] \
        $clock_name [format %.4f [get_property $path slack]]] \t]
}
close $channel
puts "timing_classes: [llength $paths] endpoints in $out/endpoints_$delay.tsv"
