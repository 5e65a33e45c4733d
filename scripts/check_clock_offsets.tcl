# -----------------------------------------------------------------------------
# check_clock_offsets.tcl  Scheduled offsets against the built tree
# -----------------------------------------------------------------------------
# Run from the project's root by the layout tool (tools/checks.mk,
# check-offsets) with the settings of load_timing.tcl and CLOCK_OFFSETS (the
# table, pin,offset_ps,reason), for example:
#   TIMING_TOP=fxu TIMING_CORNER=slow TIMING_SDC=constraints/fxu.func.sdc
#   TIMING_NETLISTS="TOP.v PORT.v" TIMING_SPEF="TOP.spef u_port0=PORT.spef ..."
#   CLOCK_OFFSETS=flow/fxu/offsets.csv

source [file join [file dirname [info script]] load_timing.tcl]

# The table gives each offset at the slow corner, where it is held to
# within the tolerance. The fast corner gives the hold slack.
set offset_limit     90.0
set offset_tolerance 10.0

# -----------------------------------------------------------------------------
# Input registers
# -----------------------------------------------------------------------------
proc arrival_of {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) >= 1.0e20} {
        return ""
    }
    return $arrival
}

# Clock pins of the registers that launch into a macro's data inputs
proc input_registers {cell} {
    set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
    set clock_pins {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            continue
        }
        if {[get_property $start is_clock]} {
            lappend clock_pins $start
            continue
        }
        lappend clock_pins {*}[get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock == 1"]
    }
    return $clock_pins
}

proc worst {values} {
    if {[llength $values] == 0} {
        return ""
    }
    return [tcl::mathfunc::min {*}$values]
}

proc pin_slacks {pins property} {
    set slacks {}
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && abs($slack) < 1.0e20} {
            lappend slacks $slack
        }
    }
    return [worst $slacks]
}

proc shifted {slack shift} {
    if {$slack eq ""} {
        return "      n/a"
    }
    return [format "%9.1f" [expr {$slack + $shift}]]
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
set table [setting CLOCK_OFFSETS]
if {![file readable $table]} {
    fail "$table cannot be read"
}
set rows {}
set handle [open $table]
set line_number 0
while {[gets $handle line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || [string match pin,* $line]} {
        continue
    }
    set fields [split $line ,]
    set pin_name [string trim [lindex $fields 0]]
    set offset   [string trim [lindex $fields 1]]
    set reason   [string trim [join [lrange $fields 2 end] ,]]
    if {[llength $fields] < 3 || ![string is double -strict $offset] || $reason eq ""} {
        fail "$table line $line_number: want pin,offset_ps,reason"
    }
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins] != 1} {
        fail "$table line $line_number: $pin_name matches [llength $pins] pins"
    }
    lappend rows [list $pins $offset $reason]
}
close $handle
if {[llength $rows] == 0} {
    fail "$table holds no offset"
}
set scheduled {}
foreach row $rows {
    lappend scheduled [get_full_name [lindex $row 0]]
}

# -----------------------------------------------------------------------------
# Offsets and slack
# -----------------------------------------------------------------------------
# The measured offset is the pin's arrival less the mean clock arrival of
# the registers that launch into the macro's data inputs, those with a
# scheduled offset aside. Slack is read at the macro's data pins
# on the built tree. The slack without the offset is that slack moved by
# the measured offset, since only the macro's own clock moves: an early
# clock takes setup time from the paths into the macro and gives it to the
# paths out of it, and the reverse for hold.
puts [format "%-44s %8s %8s  %-27s  %-27s  %-27s" "" "" "" \
          "setup into macro (ps)" "hold into macro (ps)" "setup out of macro (ps)"]
puts [format "%-44s %8s %8s  %9s %9s %7s  %9s %9s %7s  %9s %9s %7s" \
          pin planned measured before after "" before after "" before after ""]

set failures 0
set largest 0.0
foreach row $rows {
    lassign $row pin offset reason
    set name [get_full_name $pin]
    set arrival [arrival_of $pin]
    set registers [input_registers [get_cells -of_objects $pin]]
    set arrivals {}
    foreach register $registers {
        if {[get_full_name $register] in $scheduled} {
            continue
        }
        set register_arrival [arrival_of $register]
        if {$register_arrival ne ""} {
            lappend arrivals $register_arrival
        }
    }
    if {$arrival eq "" || [llength $arrivals] == 0} {
        puts "FAIL $name: no clock arrival, or no register launches into it"
        incr failures
        continue
    }
    set reference [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set measured [expr {$arrival - $reference}]
    set largest [expr {max($largest, abs($measured))}]

    set cell    [get_cells -of_objects $pin]
    set inputs  [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set setup_in  [pin_slacks $inputs slack_max]
    set hold_in   [pin_slacks $inputs slack_min]
    set setup_out [pin_slacks $outputs slack_max]

    puts [format "%-44s %8.1f %8.1f  %s %s %7s  %s %s %7s  %s %s" $name $offset $measured \
              [shifted $setup_in [expr {-$measured}]] [shifted $setup_in 0.0] "" \
              [shifted $hold_in $measured] [shifted $hold_in 0.0] "" \
              [shifted $setup_out $measured] [shifted $setup_out 0.0]]

    if {$corner eq "slow" && abs($measured - $offset) > $offset_tolerance} {
        puts [format "FAIL %s offset %.1f ps on the tree, %.1f ps in the table" $name $measured $offset]
        incr failures
    }
    if {abs($offset) > $offset_limit || abs($measured) > $offset_limit} {
        puts [format "FAIL %s offset over %.0f ps" $name $offset_limit]
        incr failures
    }
}

puts [format "FIGURE scheduled_offset_count_%s %d" $top [llength $rows]]
puts [format "FIGURE scheduled_offset_measured_max_%s %.1f" $top $largest]
if {$failures == 0} {
    puts "PASS scheduled offsets $top"
}
exit [expr {$failures > 0}]
