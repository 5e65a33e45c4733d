# -----------------------------------------------------------------------------
# abstract_top.tcl  Top outline and one corner's timing view
# -----------------------------------------------------------------------------

# As for the partition, each corner's view is written in a session of its
# own, from the routed top with its extracted wires and built trees, and
# from an SDC without driving cells.

set kit    $::env(KIT_DIR)
set corner $::env(VIEW_CORNER)
set grade  [dict get {slow SS fast FF typical TT} $corner]
set out    $::env(VIEW_DIR)

# Cells, SRAMs and the partition's view of the same corner
foreach flavour {RVT LVT} {
  foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${flavour}_${grade}_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $kit/setRC.tcl
read_spef $::env(DESIGN_SPEF)
set_propagated_clock [all_clocks]

# The chip adds the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fxu_$corner $out/fxu_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/fxu.lef
}
