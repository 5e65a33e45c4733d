# -----------------------------------------------------------------------------
# floorplan.tcl  Top floorplan hook
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]

source $flow_dir/scripts/scan_swap.tcl
source $flow_dir/fxu/macros.tcl
source $flow_dir/fxu/pins.tcl
source $flow_dir/fxu/routing.tcl
source $flow_dir/fxu/regions.tcl
