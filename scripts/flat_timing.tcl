# Flat timing of the top with every partition copy bound to the partition's routed netlist, in one
# mode (SIGNOFF_MODE) at one corner

foreach name {FLAT_LIBERTY FLAT_NETLISTS FLAT_TOP FLAT_COPIES FLAT_SPEF FLAT_SDC FLAT_OUT SIGNOFF_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat_timing.tcl: $name is not set"
    }
}
set out $::env(FLAT_OUT)
source [file join [file dirname [info script]] unannotated.tcl]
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
# Flat timing lists only the drivers whose nets have input pins.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set unannotated [open $out/unannotated.txt w]
foreach driver [unannotated_drivers $out/annotation.rpt] {
    lassign $driver name net loads
    if {$net eq "unknown"} {
        puts $unannotated "$name unknown"
    } elseif {$loads} {
        puts $unannotated "$name $loads"
    }
}
close $unannotated
check_setup -verbose > $out/check_setup.rpt

# Clock periods as the constraints set them
set periods [open $out/clocks.txt w]
foreach clock [all_clocks] {
    puts $periods "[get_name $clock] [get_property $clock period]"
}
close $periods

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

# Boundaries of the top
# The worst setup and hold path of each group, over the ways that define it. A search frees the
# path ends of the one before, so each is read out at once.
proc worst_path { delay args } {
  return [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 \
    -endpoint_path_count 1 {*}$args] 0]
}

proc copy_pins { copy pattern } {
  return [get_pins -quiet [lmap name $pattern { string cat $copy / $name }]]
}

set boundaries [list \
  "pass-through stations" [list \
    [list -to [get_pins -quiet {u_exp_station_a.*/D u_exp_station_b.*/D}]] \
    [list -to [get_ports exp_out*]]] \
  "fail ingress" [list [list -from [get_ports {fail_valid fail_tag* fail_data*}]]]]
foreach copy $::env(FLAT_COPIES) {
  set k [string index $copy end]
  lappend boundaries "feed $k" [list \
    [list -to [get_pins -quiet u_feed_station$k.*/D]] \
    [list -through [copy_pins $copy {feed_* cfg_*}]]]
  lappend boundaries "record return $k" [list \
    [list -through [copy_pins $copy {record_valid record_overflow record_data* record_level*}]] \
    [list -through [copy_pins $copy {record_grant record_grant_overflow stop}]]]
}
lappend boundaries \
  "FIFO" [list [list -to [get_cells u_record_fifo.*]]] \
  "link" [list [list -to [get_ports {link_valid link_data*}]] [list -from [get_ports link_ready]]] \
  "scan" [list [list -from [get_ports scan_in*]] [list -to [get_ports scan_out*]]]

set boundary_file [open $out/boundaries.txt w]
foreach {group ways} $boundaries {
  foreach delay {max min} {
    set worst [list $group $delay - - -]
    foreach way $ways {
      if { [llength [lindex $way 1]] == 0 } {
        error "flat_timing.tcl: boundary '$group' names no pin in [lindex $way 0]"
      }
      set path [worst_path $delay {*}$way]
      if { $path eq "" } {
        continue
      }
      set slack [get_property $path slack]
      if { [lindex $worst 2] eq "-" || $slack < [lindex $worst 2] } {
        set worst [list $group $delay $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
    puts $boundary_file [join $worst \t]
  }
}
close $boundary_file

# Partition ports
# The worst setup and hold path through every port of every copy. Arrival and required time are
# taken at the copy's leaf pin beside the port, where the path enters (an input's first pin
# inside) or leaves (an output's driver inside), so that the partition's own short wire between
# its port buffer and the pin counts with the outside. The required time is the arrival plus the slack for setup, less
# it for hold. The clock pin's arrival is that of the first clock pin inside, late for setup and
# early for hold, and a port without a path names the copy's clock.
proc inside { copy pin } {
  return [string match $copy/* [get_full_name $pin]]
}

proc crossing_point { copy direction path } {
  set points [get_property $path points]
  set found ""
  for { set i 1 } { $i < [llength $points] } { incr i } {
    set before [inside $copy [get_property [lindex $points $i-1] pin]]
    set after [inside $copy [get_property [lindex $points $i] pin]]
    if { $direction eq "input" && !$before && $after } {
      return [lindex $points $i]
    }
    if { $direction eq "output" && $before && !$after } {
      set found [lindex $points $i-1]
    }
  }
  return $found
}

proc constant_value { pin } {
  foreach leaf [concat $pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] {
    if { [catch { sta::pin_sim_logic_value $leaf } value] == 0 && $value in {0 1} } {
      return $value
    }
  }
  return ""
}

# One line a record: copy, port, direction, check, startpoint, endpoint, clock, period, clock pin,
# arrival, required, slack and the reason where there is no path ("-" for none)
proc port_record { channel fields } {
  set line {}
  foreach key {copy port direction check startpoint endpoint clock period clock_pin arrival required slack reason} {
    lappend line [expr { [dict exists $fields $key] ? [dict get $fields $key] : "-" }]
  }
  puts $channel [join $line \t]
}

set records [open $out/boundary_ports.txt w]
foreach copy $::env(FLAT_COPIES) {
  set clock_pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $copy/clk]] {
    if { [inside $copy $pin] && [get_property $pin direction] eq "input" && [llength [get_property $pin clocks]] } {
      lappend clock_pins $pin
    }
  }
  if { ![llength $clock_pins] } {
    error "flat_timing.tcl: no clock pin inside $copy on its clk net"
  }
  set copy_clock [lindex [get_property [lindex $clock_pins 0] clocks] 0]
  foreach port [lsort -dictionary [lmap pin [get_pins $copy/*] { get_property $pin name }]] {
    set pin [get_pins $copy/$port]
    set direction [get_property $pin direction]
    foreach delay {max min} {
      set check [expr { $delay eq "max" ? "setup" : "hold" }]
      set fields [dict create copy $copy port $port direction $direction check $check \
        clock [get_name $copy_clock] period [get_property $copy_clock period] \
        clock_pin [tcl::mathfunc::$delay {*}[lmap leaf $clock_pins { get_property $leaf arrival_${delay}_rise }]]]
      if { $port eq "clk" } {
        port_record $records [dict replace $fields reason "the copy's clock pin"]
        continue
      }
      set path [worst_path $delay -through $pin]
      if { $path eq "" } {
        set value [constant_value $pin]
        if { $value ne "" } {
          dict set fields reason "held at $value by case analysis in this mode"
        } else {
          dict set fields reason "no constrained $check path through the port in this mode"
        }
        port_record $records $fields
        continue
      }
      set point [crossing_point $copy $direction $path]
      if { $point eq "" } {
        error "flat_timing.tcl: the worst $check path through $copy/$port does not cross it"
      }
      set slack [get_property $path slack]
      set arrival [get_property $point arrival]
      set clock [get_property $path endpoint_clock]
      dict set fields startpoint [get_full_name [get_property $path startpoint]]
      dict set fields endpoint [get_full_name [get_property $path endpoint]]
      if { $clock ne "" && $clock ne "NULL" } {
        dict set fields clock [get_name $clock]
        dict set fields period [get_property $clock period]
      }
      dict set fields arrival $arrival
      dict set fields required [expr { $delay eq "max" ? $arrival + $slack : $arrival - $slack }]
      dict set fields slack $slack
      port_record $records $fields
    }
  }
}
close $records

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
