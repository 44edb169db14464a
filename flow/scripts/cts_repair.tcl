# Timing repair on the built tree
#
# The port budgets count from the registers' mean clock arrival, which exists only once the
# tree is built. The constraints are read again with the tree marked as built, so that every
# port delay takes its reference pin, and only then are setup and hold repaired.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
