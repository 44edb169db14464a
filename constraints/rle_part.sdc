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

# Clock
if {$mode eq "shift"} {
    create_clock -name clk -period 40.0 [get_ports clk]
    set_clock_uncertainty -setup 1.2 [get_clocks clk]
} else {
    create_clock -name clk -period 8.695 [get_ports clk]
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
# Both sides of every port are registered. In functional mode the outside
# starts with 60% of the period (5.217 ns), to be tightened from flat timing.
# Shift mode gives it a quarter of 40 ns.
if {$mode eq "shift"} {
    set outside 10.0
} else {
    set outside 5.217
}
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# North edge: reset and feed
# rst_n comes from the top's reset synchronizer on clk, so it is timed like the
# feed, with recovery and removal at the clears.
set north_in [get_ports {rst_n feed_* cfg_*}]
set_input_delay {*}$clk_outside -max $outside $north_in
set_input_delay {*}$clk_outside -min 0.0 $north_in

# South edge: records, grants and stop
set south_in [get_ports {record_grant record_grant_overflow stop}]
set_input_delay {*}$clk_outside -max $outside $south_in
set_input_delay {*}$clk_outside -min 0.0 $south_in

set south_out [get_ports {record_valid record_data* record_level* record_overflow}]
set_output_delay {*}$clk_outside -max $outside $south_out
set_output_delay {*}$clk_outside -min 0.0 $south_out

# Scan
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_outside -max $outside $scan_in
set_input_delay {*}$clk_outside -min 0.0 $scan_in

set scan_out [get_ports scan_out*]
set_output_delay {*}$clk_outside -max $outside $scan_out
set_output_delay {*}$clk_outside -min 0.0 $scan_out
