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

  # Open the chip's M7 bands
  # The bloated view blocks every layer over the whole die, M7 included,
  # so its M7 obstruction is written again between the layout's own bands.
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] eq "M7" } {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  if { [llength $bands] == 0 } {
    error "the layout has no M7 band"
  }
  set rects ""
  set x [$die xMin]
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band band_min band_max
    if { $band_min > $x } {
      append rects [format "     RECT  %s %s %s %s ;\n" [ord::dbu_to_microns $x] [ord::dbu_to_microns [$die yMin]] \
                      [ord::dbu_to_microns $band_min] [ord::dbu_to_microns [$die yMax]]]
    }
    set x [expr { max($x, $band_max) }]
  }
  if { $x < [$die xMax] } {
    append rects [format "     RECT  %s %s %s %s ;\n" [ord::dbu_to_microns $x] [ord::dbu_to_microns [$die yMin]] \
                    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  }

  set handle [open $out/fxu.lef]
  set text [read $handle]
  close $handle
  set start [string first "\n  OBS\n" $text]
  set obstructions [string range $text $start end]
  set count [regsub {(\n *LAYER M7 ;\n)( *RECT [^\n]*\n)+} $obstructions "\\1$rects" obstructions]
  if { $start < 0 || $count != 1 } {
    error "the view has no M7 obstruction to open"
  }
  set text [string cat [string range $text 0 [expr { $start - 1 }]] $obstructions]
  set handle [open $out/fxu.lef w]
  puts -nonewline $handle $text
  close $handle
  puts "M7 obstruction written around [llength $bands] bands"
}
