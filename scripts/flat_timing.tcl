# Flat timing of the top with every partition copy bound to the partition's routed netlist, in one
# mode (SIGNOFF_MODE) at one corner

foreach name {FLAT_LIBERTY FLAT_NETLISTS FLAT_TOP FLAT_SPEF FLAT_SDC FLAT_OUT SIGNOFF_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat_timing.tcl: $name is not set"
    }
}
set out $::env(FLAT_OUT)
file mkdir $out

# Cells and netlists
foreach path $::env(FLAT_LIBERTY) {
    read_liberty $path
}
foreach path $::env(FLAT_NETLISTS) {
    read_verilog $path
}
link_design $::env(FLAT_TOP)

# Parasitics
# FLAT_SPEF pairs an instance path with a file, "." for the top. Each file is read again after
# the constraints, since a load set later is timed wrongly until then.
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

# Constraints
# The layout is final, so the budgets count from the propagated tree. The analysis is on-chip
# variation, with the SDC's early and late derates.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_parasitics $::env(FLAT_SPEF)

# Annotation and constraint checks
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
# A driver without a net or without a load needs no parasitics, such as an SRAM's unused read port.
set unannotated [open $out/unannotated.txt w]
set listed [open $out/annotation.rpt]
while {[gets $listed line] >= 0} {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        puts $unannotated "$name unknown"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} {
        puts $unannotated "$name [llength $loads]"
    }
}
close $listed
close $unannotated
check_setup -verbose > $out/check_setup.rpt

# Totals
report_worst_slack -max -digits 4 > $out/totals.rpt
report_tns -max -digits 4 >> $out/totals.rpt
report_worst_slack -min -digits 4 >> $out/totals.rpt
report_tns -min -digits 4 >> $out/totals.rpt

# Worst paths, first as a list of their ends
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 4 > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 4 > $out/hold_ends.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/hold_paths.rpt

# Paths across the partition boundary
# Each copy's inputs and outputs are reported apart, with the end of every path.
set crossing $out/crossing.rpt
close [open $crossing w]
foreach {partition file} $::env(FLAT_SPEF) {
    if {$partition eq "."} continue
    foreach direction {input output} {
        set pins [get_pins -filter "direction == $direction" $partition/*]
        foreach delay {max min} {
            set header [open $crossing a]
            puts $header "crossing $partition $direction $delay"
            close $header
            report_checks -path_delay $delay -through $pins -group_path_count 10 -endpoint_path_count 1 \
                -format end -digits 4 >> $crossing
        }
    }
}
report_checks -path_delay max -through [get_pins u_part*/*] -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/crossing_setup_paths.rpt
report_checks -path_delay min -through [get_pins u_part*/*] -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/crossing_hold_paths.rpt

# Slack at every flop's data input and every port
set slacks [open $out/slacks.txt w]
foreach pin [all_registers -edge_triggered -data_pins] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    puts $slacks "[get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
}
foreach port [concat [all_inputs] [all_outputs]] {
    puts $slacks "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $slacks

# Clock arrival at every register and macro clock pin, early and late
set arrivals [open $out/clock_arrival.txt w]
foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    puts $arrivals "[get_full_name $pin] [get_property [$pin instance] ref_name] {$clocks}\
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}
close $arrivals

puts "flat_timing: reports in $out"
