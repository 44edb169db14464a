# Stages of a built clock tree, from the clock port to the registers, at the slow corner

foreach name {WALK_ODB WALK_SDC WALK_LIBERTY WALK_RC WALK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_tree_walk.tcl: $name is not set"
    }
}
set clock_port [expr {[info exists ::env(WALK_CLOCK)] ? $::env(WALK_CLOCK) : "clk"}]
set out $::env(WALK_OUT)
file mkdir $out

# Design
foreach path $::env(WALK_LIBERTY) {
    read_liberty $path
}
read_db $::env(WALK_ODB)
read_sdc $::env(WALK_SDC)
source $::env(WALK_RC)
set_propagated_clock [all_clocks]

# Stage delays are compared between layouts, so the constraints' derates are taken off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

proc time_ns {value} {
    if {$value eq "" || [string is double -strict $value] == 0} {
        return "-"
    }
    return [format %.4f $value]
}

proc pin_time {iterm property edge} {
    set pin [sta::db_to_sta_pin $iterm]
    return [time_ns [get_property $pin ${property}_max_$edge]]
}

proc other_edge {edge} {
    return [expr {$edge eq "rise" ? "fall" : "rise"}]
}

# Sinks of a net: input terminals of instances, clock and signal pins alike
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] in {SIGNAL CLOCK}} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Wire of a net by its pins' box, and from the driver to its farthest load
proc net_reach {net driver_x driver_y} {
    set xs {}
    set ys {}
    set farthest 0
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend xs $x
        lappend ys $y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $farthest} {
            set farthest $distance
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    return [list [microns $hpwl] [microns $farthest]]
}

# Walk
set stages [open $out/stages.tsv w]
puts $stages [join {level instance master kind parent x y fanout net_hpwl farthest_load
    edge_in arrival_in arrival_out cell_delay wire_delay slew_in slew_out load_pf} \t]
set sinks [open $out/sinks.tsv w]
puts $sinks [join {level instance master parent x y arrival slew} \t]

set bterm [$block findBTerm $clock_port]
set port_box [$bterm getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set port_arrival [time_ns [get_property [get_ports $clock_port] arrival_max_rise]]
set queue [list [list [$bterm getNet] 0 $clock_port rise $port_arrival $root_x $root_y]]
set stage_count 0
set sink_count 0
set tree_area 0.0

while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net level parent edge parent_arrival driver_x driver_y
    set queue [lrange $queue 1 end]
    lassign [net_reach $net $driver_x $driver_y] hpwl farthest
    set loads [net_loads $net]
    set fanout [llength $loads]
    foreach iterm $loads {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set location [$inst getLocation]
        set x [microns [lindex $location 0]]
        set y [microns [lindex $location 1]]
        set cell [get_cells [$inst getName]]
        set through [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]
            || [get_property $cell is_clock_gate]}]
        set output [output_iterm $inst]
        if {!$through || $output eq "" || [[$inst getMaster] isBlock]} {
            puts $sinks [join [list [expr {$level + 1}] [$inst getName] $master $parent $x $y \
                [pin_time $iterm arrival $edge] [pin_time $iterm slew $edge]] \t]
            incr sink_count
            continue
        }
        if {[get_property $cell is_clock_gate] && [$iterm getSigType] ne "CLOCK"
                && [[$iterm getMTerm] getName] ni {CLK GCLK}} {
            continue
        }
        set kind [expr {[get_property $cell is_inverter] ? "inverter"
            : ([get_property $cell is_clock_gate] ? "gate" : "buffer")}]
        set edge_out [expr {$kind eq "inverter" ? [other_edge $edge] : $edge}]
        set arrival_in [pin_time $iterm arrival $edge]
        set arrival_out [pin_time $output arrival $edge_out]
        set cell_delay [expr {$arrival_in eq "-" || $arrival_out eq "-" ? "-"
            : [format %.4f [expr {$arrival_out - $arrival_in}]]}]
        set wire_delay [expr {$arrival_in eq "-" || $parent_arrival eq "-" ? "-"
            : [format %.4f [expr {$arrival_in - $parent_arrival}]]}]
        set out_net [$output getNet]
        set box [$inst getBBox]
        set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [net_reach $out_net $center_x $center_y] out_hpwl out_farthest
        set load [format %.4f [get_property [get_nets [$out_net getName]] capacitance]]
        puts $stages [join [list [expr {$level + 1}] [$inst getName] $master $kind $parent $x $y \
            [llength [net_loads $out_net]] $out_hpwl $out_farthest $edge $arrival_in $arrival_out \
            $cell_delay $wire_delay [pin_time $iterm slew $edge] [pin_time $output slew $edge_out] \
            $load] \t]
        incr stage_count
        if {$kind ne "gate"} {
            set tree_area [expr {$tree_area + [get_property $cell area]}]
        }
        lappend queue [list $out_net [expr {$level + 1}] [$inst getName] $edge_out $arrival_out \
            $center_x $center_y]
    }
}
close $stages
close $sinks
puts "clock_tree_walk: $stage_count stages, $sink_count sinks in $out"
puts [format "clock_tree_walk: tree buffers and inverters %.0f um2" $tree_area]

report_clock_latency -digits 4

# Power, at another period where trees of two grades are compared
if {[info exists ::env(WALK_PERIOD)] && $::env(WALK_PERIOD) ne ""} {
    create_clock -name [get_name [lindex [all_clocks] 0]] -period $::env(WALK_PERIOD) [get_ports $clock_port]
    set_propagated_clock [all_clocks]
}
report_power -digits 4
