# Partition abstract for the top: LEF of the routed partition and a timing model of one corner
#
# Run once per corner, each in a session of its own, since with several corners loaded every
# model takes the slow corner's clock-to-output and hides hold misses at the top. The SDC is
# read with PORT_DRIVERS=0, so that no driving cell is counted into the arcs, and with the tree
# marked as built, as the flow read it after the clock tree.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb 1_2_yosys.sdc
set_propagated_clock [all_clocks]

# Views are named after the kit's corners, as sign-off looks them up
set corner [lindex $::env(CORNERS) 0]
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]

# The corner's own parasitics (make parasitics-rle_part)
read_spef $::env(RESULTS_DIR)/6_final_$corner_name.spef

# The model holds the tree's own latency, not the source's
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner_name \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner_name.lib
set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef_file

# The top runs the signals between its strips vertically on TopMetal1 over the partitions,
# since the channels can't hold them. The partition's only TopMetal1 shapes are its supply
# straps, which stay in the LEF as pin shapes, so the TopMetal1 obstruction is taken out.
set lef_channel [open $lef_file]
set lef_text [read $lef_channel]
close $lef_channel
if { ![regsub {(\n  OBS\n(?:[^\n]*\n)*?)    LAYER TopMetal1 ;\n(?:     RECT [^\n]*\n)+} $lef_text {\1} lef_text] } {
  utl::error FLW 40 "No TopMetal1 obstruction in $lef_file"
}
set lef_channel [open $lef_file w]
puts -nonewline $lef_channel $lef_text
close $lef_channel
