# Top-level abstract for chip integration: LEF of the routed top and a timing model of one corner
#
# Run once per corner, each in a session of its own and with that corner's partition views, as
# for the partition's abstract. The constraints are read from their source with PORT_DRIVERS=0,
# so that no driving cell is counted into the arcs, and with the tree marked as built.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Parasitics of this corner, extracted from the final DEF as sign-off extracts them
set corner [lindex $::env(CORNERS) 0]
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_spef $::env(RESULTS_DIR)/6_final_$corner_name.spef

# The model holds the tree's own latency, not the source's
set_clock_latency -source 0 [all_clocks]

# The model carries no derate, since whoever times it applies their own. Left in, the constraints'
# 5% derate would enter its setup and hold arcs but not its clock-to-output arcs.
unset_timing_derate

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner_name \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner_name.lib

# Signals use every layer up to TopMetal1 over the whole die, and TopMetal2 holds only the
# supply straps, which are the block's supply pins.
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
