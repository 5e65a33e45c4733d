# -----------------------------------------------------------------------------
# offset_table.tcl  Table of scheduled SRAM clock offsets
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] load_timing.tcl]

set offset_limit     90.0
set offset_tolerance 10.0

# The plan gives each offset at SS, where it is held to the tolerance. At FF
# the same tap gives a smaller offset, which is listed but not judged. The
# fast corner is measured in a session of its own and passed on in
# OFFSET_TABLE_FAST, and the slow session writes the table.
set folder [setting OFFSET_TABLE_DIR]
set fast_file [setting OFFSET_TABLE_FAST]
file mkdir $folder

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------
proc arrival_of {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) >= 1.0e20} {
        return ""
    }
    return $arrival
}

proc data_inputs {cell} {
    return [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
}

proc data_outputs {cell} {
    return [get_pins -of_objects $cell -filter "direction == output"]
}

# Start points of the macro's data inputs, as the offsets check takes them:
# ports apart, and each register by its clock pin
proc launch_points {cell} {
    set ports {}
    set clock_pins {}
    foreach start [get_fanin -to [data_inputs $cell] -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            lappend ports $start
        } elseif {[get_property $start is_clock]} {
            lappend clock_pins $start
        } else {
            lappend clock_pins {*}[get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock == 1"]
        }
    }
    return [list $ports $clock_pins]
}

proc worst_slack {pins property} {
    set slacks {}
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && abs($slack) < 1.0e20} {
            lappend slacks $slack
        }
    }
    if {[llength $slacks] == 0} {
        return ""
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# Register groups: bit index and register suffix taken off
proc group_of {name} {
    regsub {\$_[A-Z0-9_]+$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}

proc group_list {names} {
    set counts [dict create]
    foreach name $names {
        dict incr counts [group_of $name]
    }
    set groups {}
    foreach group [lsort -dictionary [dict keys $counts]] {
        lappend groups "$group ([dict get $counts $group])"
    }
    return [join $groups "; "]
}

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------
set plan_file [setting CLOCK_OFFSETS]
if {![file readable $plan_file]} {
    fail "$plan_file cannot be read"
}
set plan [dict create]
set handle [open $plan_file]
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
        fail "$plan_file line $line_number: want pin,offset_ps,reason"
    }
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins] != 1} {
        fail "$plan_file line $line_number: $pin_name matches [llength $pins] pins"
    }
    set name [get_full_name $pins]
    if {[dict exists $plan $name]} {
        fail "$plan_file line $line_number: $name is listed twice"
    }
    dict set plan $name [list $offset $reason]
}
close $handle
if {[dict size $plan] == 0} {
    fail "$plan_file holds no offset"
}

# Every SRAM clock pin needs a row, and every row an SRAM clock pin, since
# the table has no columns for other paths. The partitions' clock pins are
# listed for the record.
set srams {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    if {[string match fakeram* [get_property $cell ref_name]]} {
        lappend srams $cell
    }
}
if {[llength $srams] == 0} {
    fail "$top holds no SRAM"
}
set failures 0
set rows {}
foreach sram [lsort -dictionary [lmap cell $srams {get_full_name $cell}]] {
    set cell [get_cells $sram]
    set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {[llength $clock_pin] != 1} {
        fail "$sram has [llength $clock_pin] clock pins"
    }
    set pin_name [get_full_name $clock_pin]
    if {![dict exists $plan $pin_name]} {
        puts "FAIL $pin_name has no planned offset"
        incr failures
        continue
    }
    lappend rows [list $cell $clock_pin]
}
foreach name [dict keys $plan] {
    if {$name ni [lmap row $rows {get_full_name [lindex $row 1]}]} {
        puts "FAIL $name is planned but is no SRAM clock pin"
        incr failures
    }
}
foreach cell [get_cells -quiet *] {
    if {![get_property $cell is_hierarchical]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        set pin_name [get_full_name $pin]
        if {[string match *clk $pin_name] && ![dict exists $plan $pin_name]} {
            puts "NOTE $pin_name has no scheduled offset"
        }
    }
}

# -----------------------------------------------------------------------------
# Offsets and slack at this corner
# -----------------------------------------------------------------------------
# The measured offset is the SRAM clock arrival less the mean clock arrival
# of the registers that launch into its data inputs, planned pins aside.
set measurements [dict create]
foreach row $rows {
    lassign $row cell clock_pin
    set pin_name [get_full_name $clock_pin]
    lassign [launch_points $cell] ports clock_pins
    set arrivals {}
    set registers {}
    foreach register $clock_pins {
        set register_name [get_full_name $register]
        if {[dict exists $plan $register_name]} {
            continue
        }
        lappend registers [get_full_name [get_cells -of_objects $register]]
        set register_arrival [arrival_of $register]
        if {$register_arrival ne ""} {
            lappend arrivals $register_arrival
        }
    }
    set arrival [arrival_of $clock_pin]
    if {$arrival eq "" || [llength $arrivals] == 0} {
        fail "$pin_name: no clock arrival, or no register launches into it at $corner"
    }
    set measured [expr {$arrival - [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

    set captures {}
    foreach end [get_fanout -from [data_outputs $cell] -endpoints_only -flat] {
        if {[get_property $end is_port]} {
            lappend captures [get_full_name $end]
        } elseif {[get_property $end direction] eq "input"} {
            lappend captures [get_full_name [get_cells -of_objects $end]]
        }
    }
    dict set measurements $pin_name [dict create \
        measured  $measured \
        launch    [concat [lmap port $ports {get_full_name $port}] $registers] \
        capture   $captures \
        setup_in  [worst_slack [data_inputs $cell] slack_max] \
        hold_in   [worst_slack [data_inputs $cell] slack_min] \
        setup_out [worst_slack [data_outputs $cell] slack_max]]
}

if {$corner eq "fast"} {
    set handle [open $fast_file w]
    dict for {pin_name values} $measurements {
        puts $handle [join [list $pin_name [dict get $values measured] [dict get $values hold_in]] \t]
    }
    close $handle
    puts "NOTE [dict size $measurements] offsets at the fast corner in $fast_file"
    if {$failures == 0} {
        puts "PASS offsets measured at the fast corner"
    }
    exit [expr {$failures > 0}]
}

# -----------------------------------------------------------------------------
# Fast corner, from its own session
# -----------------------------------------------------------------------------
if {![file readable $fast_file]} {
    fail "$fast_file cannot be read: run the fast corner first"
}
set fast [dict create]
set handle [open $fast_file]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] pin_name measured hold_in
    if {![string is double -strict $measured]} {
        fail "$fast_file: cannot read the line $line"
    }
    dict set fast $pin_name [list $measured $hold_in]
}
close $handle

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
# The slack without the offset is the slack on the built tree moved by the
# measured offset, since only the SRAM clock moves: an early clock takes
# setup from the paths into the SRAM, gives it to the paths out of it, and
# gives hold to the paths into it.
proc moved {slack shift} {
    if {$slack eq ""} {
        return ""
    }
    return [format %.1f [expr {$slack + $shift}]]
}

proc shown {slack} {
    if {$slack eq ""} {
        return ""
    }
    return [format %.1f $slack]
}

proc csv_field {value} {
    if {[regexp {[,"]} $value]} {
        return "\"[string map {\" \"\"} $value]\""
    }
    return $value
}

set table {}
set largest 0.0
set fast_outside 0
foreach row $rows {
    lassign $row cell clock_pin
    set pin_name [get_full_name $clock_pin]
    set sram [get_full_name $cell]
    set owner [join [lrange [split $sram .] 0 end-2] .]
    lassign [dict get $plan $pin_name] planned reason
    set values [dict get $measurements $pin_name]
    set slow_offset [dict get $values measured]
    if {![dict exists $fast $pin_name]} {
        fail "$pin_name was not measured at the fast corner"
    }
    lassign [dict get $fast $pin_name] fast_offset hold_in

    set verdict PASS
    if {abs($slow_offset - $planned) > $offset_tolerance} {
        puts [format "FAIL %s offset %.1f ps at SS on the tree, %.1f ps planned" $pin_name $slow_offset $planned]
        set verdict FAIL
    }
    if {abs($fast_offset - $planned) > $offset_tolerance} {
        incr fast_outside
    }
    set largest [expr {max($largest, abs($slow_offset), abs($fast_offset))}]
    foreach offset [list $planned $slow_offset $fast_offset] {
        if {abs($offset) > $offset_limit} {
            puts [format "FAIL %s offset %.1f ps, over %.0f ps" $pin_name $offset $offset_limit]
            set verdict FAIL
        }
    }
    if {$verdict eq "FAIL"} {
        incr failures
    }

    set setup_in  [dict get $values setup_in]
    set setup_out [dict get $values setup_out]
    if {![string is double -strict $hold_in]} {
        set hold_in ""
    }
    lappend table [list $sram $pin_name $owner \
        [dict get $values launch] [dict get $values capture] \
        [format %.1f $planned] [format %.1f $slow_offset] [format %.1f $fast_offset] \
        [moved $setup_in [expr {-$slow_offset}]] [shown $setup_in] \
        [moved $setup_out $slow_offset] [shown $setup_out] \
        [moved $hold_in $fast_offset] [shown $hold_in] $verdict $reason]
}

set handle [open $folder/offset_table.csv w]
puts $handle [join {sram clock_pin launching_registers capturing_registers planned_ps
                    measured_ss_ps measured_ff_ps setup_in_ss_without_ps setup_in_ss_with_ps
                    setup_out_ss_without_ps setup_out_ss_with_ps hold_in_ff_without_ps
                    hold_in_ff_with_ps result reason} ,]
foreach entry $table {
    set entry [lreplace $entry 2 4 [group_list [lindex $entry 3]] [group_list [lindex $entry 4]]]
    puts $handle [join [lmap value $entry {csv_field $value}] ,]
}
close $handle

# -----------------------------------------------------------------------------
# Tables as reStructuredText
# -----------------------------------------------------------------------------
# One row an SRAM with its figures, and one row for each set of register
# groups that the SRAMs of one kind share
proc rst_rule {widths} {
    return [join [lmap width $widths {string repeat = $width}] "  "]
}

proc rst_row {widths values} {
    set cells {}
    foreach width $widths value $values {
        lappend cells [format "%-${width}s" $value]
    }
    return [string trimright [join $cells "  "]]
}

set widths {36 7 7 7 15 15 15 6}
set handle [open $folder/offset_table.rst w]
puts $handle [rst_rule $widths]
puts $handle [rst_row $widths {"SRAM" "Plan" "SS" "FF" "Setup in, SS" "Setup out, SS" "Hold in, FF" "Result"}]
puts $handle [rst_row $widths {"" "(ps)" "(ps)" "(ps)" "without / with" "without / with" "without / with" ""}]
puts $handle [rst_rule $widths]
foreach entry $table {
    lassign $entry sram pin_name owner launch capture planned slow_offset fast_offset \
        setup_in_without setup_in setup_out_without setup_out hold_in_without hold_in verdict
    puts $handle [rst_row $widths [list "``[regsub {\.u_ram$} $sram {}]``" $planned $slow_offset $fast_offset \
        "$setup_in_without / $setup_in" "$setup_out_without / $setup_out" "$hold_in_without / $hold_in" $verdict]]
}
puts $handle [rst_rule $widths]

# Paths of each kind of SRAM, with indices generalized. Groups inside the
# SRAM's own bin or bank are named below it, the others from the top. A
# group that not every SRAM of the kind has is marked with its count.
proc kind_groups {names owner} {
    set own [dict create]
    set other [dict create]
    set prefix [regsub -all {\[[0-9]+\]} $owner {[N]}].
    foreach name $names {
        set group [regsub -all {\[[0-9]+\]} [group_of $name] {[N]}]
        if {[string first $prefix $group] == 0} {
            dict incr own [string range $group [string length $prefix] end]
        } else {
            dict incr other $group
        }
    }
    return [list $own $other]
}

set kinds [dict create]
foreach entry $table {
    lassign $entry sram pin_name owner launch capture
    set kind [regsub -all {\[[0-9]+\]} [regsub {\.u_ram$} $sram {}] {[N]}]
    dict lappend kinds $kind [concat [kind_groups $launch $owner] [kind_groups $capture $owner]]
}

proc kind_lines {members part} {
    set bits [dict create]
    foreach member $members {
        dict for {group count} [lindex $member $part] {
            dict lappend bits $group $count
        }
    }
    set lines {}
    foreach group [lsort -dictionary [dict keys $bits]] {
        set counts [lsort -unique [dict get $bits $group]]
        set text "$group ([join $counts ", "])"
        if {[llength [dict get $bits $group]] < [llength $members]} {
            set text "$group ([join $counts ", "]), [llength [dict get $bits $group]] of [llength $members]"
        }
        lappend lines $text
    }
    return $lines
}

puts $handle ""
set widths {32 20 50}
puts $handle [rst_rule $widths]
puts $handle [rst_row $widths {"SRAMs" "Paths" "Register groups (bits)"}]
puts $handle [rst_rule $widths]
dict for {kind members} $kinds {
    set first 1
    foreach label {"Launch, in module" "Launch, from top" "Capture, in module" "Capture, from top"} part {0 1 2 3} {
        foreach line [kind_lines $members $part] {
            set name [expr {$first ? "``$kind``, [llength $members]" : ""}]
            puts $handle [rst_row $widths [list $name $label $line]]
            set first 0
            set label ""
        }
    }
}
puts $handle [rst_rule $widths]
close $handle

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
puts [format "%-44s %6s %6s %6s  %15s  %15s  %15s" "" "" "" "" \
          "setup in, SS" "setup out, SS" "hold in, FF"]
puts [format "%-44s %6s %6s %6s  %15s  %15s  %15s" pin plan SS FF \
          "without / with" "without / with" "without / with"]
foreach entry $table {
    lassign $entry sram pin_name owner launch capture planned slow_offset fast_offset \
        setup_in_without setup_in setup_out_without setup_out hold_in_without hold_in verdict
    puts [format "%-44s %6s %6s %6s  %7s %7s  %7s %7s  %7s %7s  %s" $pin_name $planned $slow_offset $fast_offset \
              $setup_in_without $setup_in $setup_out_without $setup_out $hold_in_without $hold_in $verdict]
}
puts [format "NOTE %d of %d offsets lie more than %.0f ps from the plan at FF" $fast_outside [llength $table] $offset_tolerance]
puts "NOTE tables in $folder"
puts [format "FIGURE offset_table_rows_%s %d" $top [llength $table]]
puts [format "FIGURE offset_table_measured_max_%s %.1f" $top $largest]
if {$failures == 0} {
    puts "PASS offset table $top"
}
exit [expr {$failures > 0}]
