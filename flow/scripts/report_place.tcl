# Placed timing at both corners, from the detailed placement
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place_timing.rpt
puts "Placed timing of $::env(DESIGN_NAME), written to $report"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 40 -format end >> $report
}
report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 8 -fields {slew cap fanout} \
  -digits 3 >> $report
