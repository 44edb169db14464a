# Column-run partition (rle_part)

# Mode
# The flow reads this file without SIGNOFF_MODE. It then keeps the functional
# clock and leaves scan_en free, so that repair also sees the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {flow func shift}} {
    error "rle_part.sdc: unknown mode $mode"
}

# Main clock period
# The 125 MHz grade is the default. Sign-off's 115 MHz configuration sets
# MAIN_PERIOD_NS to 8.695 for the same layouts.
if {[info exists ::env(MAIN_PERIOD_NS)]} {
    set main_period $::env(MAIN_PERIOD_NS)
} else {
    set main_period 8.000
}

# Clock
if {$mode eq "shift"} {
    create_clock -name clk -period 40.0 [get_ports clk]
    set_clock_uncertainty -setup 1.2 [get_clocks clk]
} else {
    create_clock -name clk -period $main_period [get_ports clk]
    set_clock_uncertainty -setup 0.261 [get_clocks clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
if {$mode eq "func"} {
    # Scan shift is off in functional mode. scan_en is also the test enable of
    # every clock gate, so the gates then follow their functional enables.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# PORT_DRIVERS=0 leaves the drivers out when the partition's timing views are
# written, since a view must not count a driving cell into its arcs.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets
# Each interface has its own share of the period outside the partition, in
# percent, and a min delay. The specification's port budget table gives both
# and how they were found from flat timing.
if {$mode eq "shift"} {
    set period 40.0
    set north_pct 25
    set reset_pct 25
    set records_pct 25
    set grants_pct 25
    # The top's own scan ports take a quarter of the period already.
    set scan_in_pct 40
    set scan_out_pct 40
} else {
    set period $main_period
    set north_pct 75
    set reset_pct 60
    set records_pct 70
    set grants_pct 75
    set scan_in_pct 70
    set scan_out_pct 70
}
set north_min 0.0
set reset_min 0.0
set records_min 0.0
set grants_min 0.0
# The top's scan data may change just before the partition's clock arrives.
set scan_in_min -0.05
set scan_out_min 0.0
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# North edge: feed and configuration
set north_in [get_ports {feed_* cfg_*}]
set_input_delay {*}$clk_outside -max [expr {$north_pct * $period / 100}] $north_in
set_input_delay {*}$clk_outside -min $north_min $north_in

# North edge: reset
# rst_n comes from the top's reset synchronizer on clk, so it is timed like the
# feed, with recovery and removal at the clears.
set reset_in [get_ports rst_n]
set_input_delay {*}$clk_outside -max [expr {$reset_pct * $period / 100}] $reset_in
set_input_delay {*}$clk_outside -min $reset_min $reset_in

# South edge: records and queue levels
set records_out [get_ports {record_valid record_data* record_level* record_overflow}]
set_output_delay {*}$clk_outside -max [expr {$records_pct * $period / 100}] $records_out
set_output_delay {*}$clk_outside -min $records_min $records_out

# South edge: grants and stop
set grants_in [get_ports {record_grant record_grant_overflow stop}]
set_input_delay {*}$clk_outside -max [expr {$grants_pct * $period / 100}] $grants_in
set_input_delay {*}$clk_outside -min $grants_min $grants_in

# Scan
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_outside -max [expr {$scan_in_pct * $period / 100}] $scan_in
set_input_delay {*}$clk_outside -min $scan_in_min $scan_in

set scan_out [get_ports scan_out*]
set_output_delay {*}$clk_outside -max [expr {$scan_out_pct * $period / 100}] $scan_out
set_output_delay {*}$clk_outside -min $scan_out_min $scan_out
