# Partition abstract for the top: LEF of the placed partition and a timing model of one corner
#
# Run once per corner, each in a session of its own, since with several corners loaded every
# model takes the slow corner's clock-to-output and hides hold misses at the top. The SDC is
# read with PORT_DRIVERS=0, so that no driving cell is counted into the arcs.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 1_2_yosys.sdc
estimate_parasitics -placement

# The model holds the tree's own latency, not the source's
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
