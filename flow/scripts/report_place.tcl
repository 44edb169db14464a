# Placed timing at both corners, from the detailed placement
#
# REPORT_MODE flow takes the stage's constraints, with scan_en and test_mode free. func and
# shift read the constraints afresh in sign-off's mode, in a session of their own, since a
# constraint once read can't be taken back.
source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(REPORT_MODE)
if { $mode == "flow" } {
  load_design 3_place.odb 3_place.sdc
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/3_place.odb
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place_timing_$mode.rpt
puts "Placed timing of $::env(DESIGN_NAME) in mode $mode, written to $report"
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
