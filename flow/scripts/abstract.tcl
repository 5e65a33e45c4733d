# -----------------------------------------------------------------------------
# abstract.tcl  Partition outline and one corner's timing view
# -----------------------------------------------------------------------------

# Each corner's view is written in a session of its own. With two corners
# loaded, the fast view takes the slow clock-to-output and hides hold misses
# at the top.

set kit    $::env(KIT_DIR)
set corner $::env(VIEW_CORNER)
set grade  [dict get {slow SS fast FF typical TT} $corner]
set out    $::env(VIEW_DIR)

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach flavour {RVT LVT} {
  foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${flavour}_${grade}_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}

read_db $::env(DESIGN_DB)

# Port budgets count from the built tree once there is one.
set routed [info exists ::env(DESIGN_SPEF)]
set ::clock_tree_built $routed
read_sdc $::env(VIEW_SDC)
source $kit/setRC.tcl

# Parasitics
# Views from a placed partition rest on estimated wires and ideal clocks;
# those from the routed one take its extraction and built trees.
if { $routed } {
  read_spef $::env(DESIGN_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# The top adds the source latency itself.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fxu_port_$corner $out/fxu_port_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/fxu_port.lef
}
