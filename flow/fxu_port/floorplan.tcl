# -----------------------------------------------------------------------------
# floorplan.tcl  Partition floorplan hook
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]

source $flow_dir/scripts/scan_swap.tcl
