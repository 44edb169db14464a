# Placed netlist, with the scan chains, for the equivalence check
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
write_verilog $::env(PLACED_NETLIST)
