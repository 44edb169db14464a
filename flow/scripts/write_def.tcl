# DEF of the detailed placement, for the floorplan check and for sign-off
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
write_def $::env(LAYOUT_DEF)
