# -----------------------------------------------------------------------------
# save_place.tcl  DEF and timing reports of the placed design
# -----------------------------------------------------------------------------

write_def $::env(RESULTS_DIR)/3_place.def

set report $::env(REPORTS_DIR)/3_place_timing.rpt
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

report_checks -path_delay max -group_path_count 30 -format end > $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 >> $report
