# Ornans-RLE top level (ornans_rle)

# Mode
# The flow reads this file without SIGNOFF_MODE. It then keeps the functional
# clocks and leaves scan_en and test_mode free, so that repair also sees the
# shift paths and the reset bypass.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {flow func shift}} {
    error "ornans_rle.sdc: unknown mode $mode"
}

# Main clock period
# The 125 MHz grade is the default. Sign-off's 115 MHz configuration sets
# MAIN_PERIOD_NS to 8.695 for the same layouts.
if {[info exists ::env(MAIN_PERIOD_NS)]} {
    set main_period $::env(MAIN_PERIOD_NS)
} else {
    set main_period 8.000
}

# Clocks
# In shift mode the tester runs both clocks at 25 MHz from one source, so the
# two are timed together there. Elsewhere they are asynchronous, and only the
# bounded crossings below join them.
if {$mode eq "shift"} {
    create_clock -name clk -period 40.0 [get_ports clk]
    create_clock -name rec_clk -period 40.0 [get_ports rec_clk]
    set_clock_uncertainty -setup 1.2 [get_clocks {clk rec_clk}]
} else {
    create_clock -name clk -period $main_period [get_ports clk]
    create_clock -name rec_clk -period 10.0 [get_ports rec_clk]
    set_clock_uncertainty -setup 0.261 [get_clocks clk]
    set_clock_uncertainty -setup 0.300 [get_clocks rec_clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks {clk rec_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
if {$mode eq "func"} {
    # Functional mode: no scan shift and no reset bypass. scan_en is also the
    # test enable of every clock gate, which then follows its own enable.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
    # Shift mode: each reset synchronizer passes its pin straight through, so
    # that scan controls the resets. scan_en stays free, so capture is timed too.
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
# PORT_DRIVERS=0 leaves the drivers out when the top's timing views are written,
# since a view must not count a driving cell into its arcs.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets
# Functional budgets are those of the interfaces below. Shift mode gives every
# port a quarter of its 40 ns period.
if {$mode eq "shift"} {
    set north_in 10.0
    set west_in 10.0
    set east_out 10.0
    set south_in 10.0
    set south_out 10.0
    set test_in 10.0
    set test_out 10.0
} else {
    set north_in 3.5
    set west_in 4.35
    set east_out 4.35
    set south_in 4.5
    set south_out 4.5
    set test_in 3.5
    set test_out 3.5
}
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set rec_outside [at_mean_arrival rec_clk]

# North fail stream on clk
set north [get_ports {fail_valid fail_tag* fail_data*}]
set_input_delay {*}$clk_outside -max $north_in $north
set_input_delay {*}$clk_outside -min 0.0 $north

# West and east pass-through bus on clk
set west [get_ports exp_in*]
set_input_delay {*}$clk_outside -max $west_in $west
set_input_delay {*}$clk_outside -min 0.0 $west

set east [get_ports exp_out*]
set_output_delay {*}$clk_outside -max $east_out $east
set_output_delay {*}$clk_outside -min 0.0 $east

# South link on rec_clk
set link_in [get_ports link_ready]
set_input_delay {*}$rec_outside -max $south_in $link_in
set_input_delay {*}$rec_outside -min 0.0 $link_in

set link_out [get_ports {link_valid link_data*}]
set_output_delay {*}$rec_outside -max $south_out $link_out
set_output_delay {*}$rec_outside -min 0.0 $link_out

# Scan ports
# Bits 53 and 54 carry the top's rec_clk chains, the other bits chains on clk.
set clk_scan_in {}
set clk_scan_out {}
for {set bit 0} {$bit < 53} {incr bit} {
    lappend clk_scan_in "scan_in\[$bit\]"
    lappend clk_scan_out "scan_out\[$bit\]"
}
set test_controls [get_ports {scan_en test_mode}]
set scan_in [concat $test_controls [get_ports $clk_scan_in]]
set_input_delay {*}$clk_outside -max $test_in $scan_in
set_input_delay {*}$clk_outside -min 0.0 $scan_in

set scan_out [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -max $test_out $scan_out
set_output_delay {*}$clk_outside -min 0.0 $scan_out

set rec_scan_in [get_ports {scan_in[53] scan_in[54]}]
set_input_delay {*}$rec_outside -max $test_in $rec_scan_in
set_input_delay {*}$rec_outside -min 0.0 $rec_scan_in

set rec_scan_out [get_ports {scan_out[53] scan_out[54]}]
set_output_delay {*}$rec_outside -max $test_out $rec_scan_out
set_output_delay {*}$rec_outside -min 0.0 $rec_scan_out

if {$mode eq "flow"} {
    set_input_delay {*}$rec_outside -max $test_in -add_delay $test_controls
    set_input_delay {*}$rec_outside -min 0.0 -add_delay $test_controls

    # scan_en and test_mode reach both domains. They change only while the
    # tester runs both clocks from one source, so in the flow each domain times
    # them against its own clock, and the asynchronous pairing is dropped.
    set_false_path -from [get_clocks clk] -through $test_controls -to [get_clocks rec_clk]
    set_false_path -from [get_clocks rec_clk] -through $test_controls -to [get_clocks clk]

    # The pass-through inputs are repaired for hold against an outside 0.15 ns
    # earlier. Flat timing measures them from the mean clock arrival over both
    # levels, which at the fast corner stands up to 0.09 ns before the top's
    # own, and extraction takes a few tens of ps more from the flow's estimate.
    # With 0.1 ns the flat margin was 0.023 ns, with 0.15 ns it is 0.049 ns.
    set_input_delay {*}$clk_outside -min -0.15 $west
}

# Resets
# rst_n and rec_rst_n are asynchronous. In functional mode each reaches the
# first flop of its domain's reset synchronizer and, as por_n, the clears of
# both power-on synchronizers. In shift mode it clears its domain directly. We
# bound the delay to one period of clk and drop hold, which has no meaning for
# an asynchronous pin. The zero input delay on each pin's own clock only lets
# the timer start its paths, so that no synchronizer input is left unconstrained.
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
set_input_delay {*}$rec_outside 0.0 [get_ports rec_rst_n]
set resets [get_ports {rst_n rec_rst_n}]
set_max_delay -ignore_clock_latency $main_period -from $resets
set_false_path -hold -from $resets

# FIFO pointer crossings
# The write pointer (clk) and the committed read pointer (rec_clk) cross in
# Gray code into two-flop synchronizers. Each bit is bounded by the shorter
# period, so the far side samples either the old or the new pointer, and hold
# is dropped between the asynchronous clocks.
set write_gray [get_cells u_record_fifo.u_write.write_gray_q*]
set write_gray_sync [get_cells u_record_fifo.u_sync_write_gray.stage1_q*]
set_max_delay -ignore_clock_latency $main_period -from $write_gray -to $write_gray_sync
set_false_path -hold -from $write_gray -to $write_gray_sync

set read_gray [get_cells u_record_fifo.u_read.commit_gray_q*]
set read_gray_sync [get_cells u_record_fifo.u_sync_read_gray.stage1_q*]
# The committed read pointer is bounded and its hold dropped alike.
set_max_delay -ignore_clock_latency $main_period -from $read_gray -to $read_gray_sync
set_false_path -hold -from $read_gray -to $read_gray_sync
