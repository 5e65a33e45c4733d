# -----------------------------------------------------------------------------
# route_top.tcl  Repair of the routed top on extracted wires
# -----------------------------------------------------------------------------

# Setup and hold are repaired on the extracted wires of the detailed route,
# at both corners, and the changed nets routed again. The routed top missed
# hold at FF by 11.9 ps on scan inputs that the repair at global route had
# passed. The margins of the flow are not set in this stage, so they are
# given here. Setup aims 8 ps high, because sign-off read the last egress
# stall register 3.9 ps below this extraction, and rounds are made for any
# gain, which also lays late nets that went round anew.
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -setup_margin 8 -hold_margin 5 -all_gains \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

source $::env(PROJECT_DIR)/flow/scripts/save_route.tcl
