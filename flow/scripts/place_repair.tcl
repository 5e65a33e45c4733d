# -----------------------------------------------------------------------------
# place_repair.tcl  Setup repair ahead of detailed placement
# -----------------------------------------------------------------------------

# Placement is judged on its own timing, so setup is repaired here on the
# placed wires instead of waiting for the clock tree. The cell list is not
# kept in the database, so it is set again for this step.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 5 -verbose
report_worst_slack -max
report_tns
