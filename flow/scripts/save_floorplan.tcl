# -----------------------------------------------------------------------------
# save_floorplan.tcl  DEF of the finished floorplan
# -----------------------------------------------------------------------------

write_def $::env(RESULTS_DIR)/2_floorplan.def
report_design_area
