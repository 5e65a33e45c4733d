# -----------------------------------------------------------------------------
# check_flat_timing.tcl  Setup and hold across the hierarchy, one corner
# -----------------------------------------------------------------------------
# Run from the project's root, once for each mode and corner, for example:
#   TIMING_TOP=fxu TIMING_MODE=func TIMING_CORNER=slow
#   TIMING_SDC=constraints/fxu.func.sdc
#   TIMING_NETLISTS="TOP.v PARTITION.v"
#   TIMING_SPEF="TOP.spef u_port0=PARTITION.spef ... u_port7=PARTITION.spef"
#   sta -no_splash -exit scripts/check_flat_timing.tcl
# Each partition is linked from its netlist as a module, so that its own
# paths, and the paths across its edge, are timed on their extracted wires.

source [file join [file dirname [info script]] load_timing.tcl]

set mode [setting TIMING_MODE]

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
# A slack this large means that no path was timed.
set untimed 1.0e20

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

set name ${top}_${mode}_${corner}
set failures 0
foreach {check wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
    if {abs($wns) >= $untimed} {
        puts "FAIL $check: no path is timed"
        incr failures
        continue
    }
    puts [format "FIGURE flat_%s_wns_%s %.1f" $check $name $wns]
    puts [format "FIGURE flat_%s_tns_%s %.1f" $check $name $tns]
    if {$wns < 0.0} {
        puts [format "FAIL %s WNS %.1f ps" $check $wns]
        incr failures
    }
}

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

if {$failures == 0} {
    puts "PASS flat timing $name"
}
exit [expr {$failures > 0}]
