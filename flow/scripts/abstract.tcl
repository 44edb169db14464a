# Abstract of a routed level: its LEF and a timing model of one corner
#
# Run once per corner, each in a session of its own, since with several corners loaded every
# model takes the slow corner's clock-to-output and hides hold misses at the level above. The
# constraints are read with PORT_DRIVERS=0, so that no driving cell is counted into the arcs,
# and with the tree marked as built, as the flow read them after the clock tree. At the top, the
# corner's libraries include the partition's model of the same corner.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Views are named after the kit's corners, as sign-off looks them up
set corner [lindex $::env(CORNERS) 0]
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]

# The corner's own parasitics (make parasitics-LEVEL)
read_spef $::env(RESULTS_DIR)/6_final_$corner_name.spef

# The model holds the tree's own latency, not the source's
set_clock_latency -source 0 [all_clocks]

# The model carries no derate, since whoever times it applies their own. Left in, the constraints'
# 5% derate would enter its setup and hold arcs but not its clock-to-output arcs.
unset_timing_derate

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner_name \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner_name.lib
set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Layers that the level leaves open to the level above (ABSTRACT_OPEN_LAYERS) hold only its
# supply straps, which stay in the LEF as pin shapes, so their obstruction is taken out.
if { [env_var_exists_and_non_empty ABSTRACT_OPEN_LAYERS] } {
  set lef_channel [open $lef_file]
  set lef_text [read $lef_channel]
  close $lef_channel
  foreach layer $::env(ABSTRACT_OPEN_LAYERS) {
    set obstruction "(\n  OBS\n(?:\[^\n\]*\n)*?)    LAYER $layer ;\n(?:     RECT \[^\n\]*\n)+"
    if { ![regsub $obstruction $lef_text {\1} lef_text] } {
      utl::error FLW 40 "No $layer obstruction in $lef_file"
    }
  }
  set lef_channel [open $lef_file w]
  puts -nonewline $lef_channel $lef_text
  close $lef_channel
}
