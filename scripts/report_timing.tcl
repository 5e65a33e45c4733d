# -----------------------------------------------------------------------------
# report_timing.tcl  Final timing of one level, one mode and corner
# -----------------------------------------------------------------------------
# Run from the project's root in the stand-alone timer, with the settings of
# load_timing.tcl and TIMING_MODE, for example:
#   TIMING_TOP=fxu TIMING_MODE=func TIMING_CORNER=slow
#   TIMING_SDC=constraints/fxu.func.sdc TIMING_NETLISTS=6_final.v
#   TIMING_SPEF=6_final.spef TIMING_LIBS=fxu_port_slow.lib
# The SDC's port budgets then count from the mean clock arrival of the
# level's own registers at this corner, as in sign-off.

source [file join [file dirname [info script]] load_timing.tcl]

set mode [setting TIMING_MODE]
set name ${top}_${mode}_${corner}

# Slack
# A slack this large means that no path was timed.
set untimed 1.0e20

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

foreach {check wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
    if {abs($wns) >= $untimed} {
        fail "$check: no path is timed"
    }
    puts [format "FIGURE final_%s_wns_%s %.1f" $check $name $wns]
    puts [format "FIGURE final_%s_tns_%s %.1f" $check $name $tns]
}

# Port budgets
foreach {kind ports} [list input [all_inputs] output [all_outputs]] {
    foreach {check delay} {setup max hold min} {
        if {$kind eq "input"} {
            set path [find_timing_paths -from $ports -path_delay $delay]
        } else {
            set path [find_timing_paths -to $ports -path_delay $delay]
        }
        if {[llength $path] == 0} {
            puts "NOTE no $check path at the ${kind}s"
            continue
        }
        set slack [expr {[get_property [lindex $path 0] slack]}]
        puts [format "FIGURE final_%s_%s_ports_%s %.1f" $check $kind $name $slack]
    }
}

# Worst paths
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

puts "REPORT DONE $name"
