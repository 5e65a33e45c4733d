# -----------------------------------------------------------------------------
# post_cts.tcl  Port budgets on the built tree, then repair
# -----------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which is
# known only once the tree stands, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
write_def $::env(RESULTS_DIR)/4_cts.def
