# -----------------------------------------------------------------------------
# eco_hold_slack.tcl  Hold slack by endpoint, one mode and corner
# -----------------------------------------------------------------------------

# One corner and one mode a session, with the parasitics extracted from the
# routed metal, so that the port budgets take the same reference register
# as in sign-off.

set kit   $::env(KIT_DIR)
set grade [dict get {slow SS fast FF} $::env(ECO_CORNER)]
set_thread_count $::env(ECO_THREADS)

foreach flavour {RVT LVT} {
  foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${flavour}_${grade}_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}
if {[info exists ::env(ECO_LIBS_$grade)]} {
  foreach lib $::env(ECO_LIBS_$grade) {
    read_liberty $lib
  }
}
read_db $::env(ECO_DB)
source $kit/setRC.tcl

# Parasitics
set spef [file rootname $::env(ECO_SLACKS)].spef
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Endpoints under 20 ps, worst first, in ps
set handle [open $::env(ECO_SLACKS) w]
set worst ""
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max 20.0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [sta::time_sta_ui [$path slack]]
  puts $handle [format "%s\t%.3f\t%s" [get_full_name [$path pin]] $slack [get_full_name [[$path startpoint] pin]]]
  lappend ends [$path pin]
  if {$worst eq ""} {
    set worst $slack
  }
}
close $handle

# Setup slack of the same endpoints, which the repair must keep. A session
# with several scenes takes other reference registers for port budgets, so
# the repair starts from these figures.
set handle [open [file rootname $::env(ECO_SLACKS)].setup.tsv w]
foreach pin $ends {
  set paths [find_timing_paths -path_delay max -to $pin -endpoint_path_count 1]
  if {[llength $paths] > 0} {
    puts $handle [format "%s\t%.3f" [get_full_name $pin] [sta::time_sta_ui [[lindex $paths 0] slack]]]
  }
}
close $handle
file delete $spef

# After the repair, every endpoint must keep the 5 ps that the top needs
# from a partition, or the floor given.
set floor 5.0
if {[info exists ::env(ECO_HOLD_FLOOR)]} {
  set floor $::env(ECO_HOLD_FLOOR)
}
if {[info exists ::env(ECO_CHECK)] && $::env(ECO_CHECK) && $worst ne "" && $worst < $floor} {
  error [format "eco_hold_slack: hold slack %.2f ps in %s at %s, under %.1f ps" $worst $::env(ECO_SDC) \
           $::env(ECO_CORNER) $floor]
}
