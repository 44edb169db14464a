# Timing of one stage at both corners
#
# REPORT_STAGE names the stage (3_place, 4_cts, 5_1_grt, 6_final). REPORT_MODE flow takes the
# stage's constraints, with scan_en and test_mode free. func and shift read the constraints
# afresh in sign-off's mode, in a session of their own, since a constraint once read can't be
# taken back. Behind the tree the port budgets count from the mean clock arrival.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set tree_built [expr { [string index $stage 0] >= 4 }]
if { $mode == "flow" } {
  load_design $stage.odb $stage.sdc
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$stage.odb
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built $tree_built
  read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if { $tree_built } {
  set_propagated_clock [all_clocks]
}

# Parasitics as the stage knows them
switch $stage {
  5_1_grt {
    read_guides $::env(RESULTS_DIR)/route.guide
    estimate_parasitics -global_routing
  }
  6_final {
    read_spef $::env(RESULTS_DIR)/6_final.spef
  }
  default {
    estimate_parasitics -placement
  }
}

set report $::env(REPORTS_DIR)/timing_${stage}_$mode.rpt
puts "Timing of $::env(DESIGN_NAME) at $stage in mode $mode, written to $report"
foreach command {
  {report_worst_slack -max -digits 3}
  {report_tns -max -digits 3}
  {report_worst_slack -min -digits 3}
  {report_tns -min -digits 3}
} {
  {*}$command
  {*}$command >> $report.head
}
file rename -force $report.head $report
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 40 -format end >> $report
}
report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 8 -fields {slew cap fanout} \
  -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 4 -fields {slew cap fanout} \
  -digits 3 >> $report
if { $tree_built } {
  report_clock_skew >> $report
}
