# -----------------------------------------------------------------------------
# synth.tcl  Synthesis of one level with gatesyn
# -----------------------------------------------------------------------------

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

set top     [setting SYNTH_TOP]
set output  [setting SYNTH_OUTPUT]
set reports [setting SYNTH_REPORTS [file dirname $output]]
file mkdir [file dirname $output] $reports

set_thread_count [setting NUM_CORES 4]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Cells come from the slow corner; macros and hardened partitions are read
# last, since the first file sets the units.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS] {*}[setting SYNTH_MACRO_LIBS]

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer -none

read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
flow_source [setting SYNTH_WIRE_RC]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set options {-ignore_assertions}
foreach parameter [setting SYNTH_PARAMETERS] {
  lappend options -parameter $parameter
}
foreach module [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}[setting SYNTH_FILES]

# Registers keep their RTL names and are not merged, so that the checks
# against the RTL pair every flop with its source.
set_register_policy keep
set_keep_registers

set_flatten_separator .
set_layout_estimate -figures {hand_over 0}

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
# The inner stages guide the equivalence check and leave the netlist as it is.
set stages [setting SYNTH_STAGES [file join [file dirname $output] stages]]
file delete -force $stages
synthesize -effort [setting SYNTH_EFFORT medium] -stages $stages

report_results
report_cell_usage > $reports/cell_usage.txt
report_design_area > $reports/area.txt
report_estimate -path_count 20 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_memories > $reports/memories.txt

write_netlist $output
