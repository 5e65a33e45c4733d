# -----------------------------------------------------------------------------
# hold_buffer_table.tcl  Hold-buffer area of a level by class of path
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] load_timing.tcl]

set hold_area_limit 7.0

# The flow's hold repair names its buffers hold<N>, and the hold ECO
# eco_hold<N>. Both count against the limit.
set flow_pattern {^hold[0-9]+$}
set eco_pattern  {^eco_hold[0-9]*$}
set physical     {^(TAPCELL|FILLER|DECAP)}

set level  [setting HOLD_LEVEL]
set folder [setting HOLD_TABLES]
file mkdir $folder

# -----------------------------------------------------------------------------
# Cells of the level
# -----------------------------------------------------------------------------
# With the partitions linked below the top, the top's own cells are those
# outside every partition instance.
proc in_level {name} {
    global level top
    if {$level eq $top} {
        return [expr {[string first / $name] < 0}]
    }
    return 1
}

set cell_count 0
set cell_area  0.0
set sram_cells {}
set hold_cells {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    set name [get_full_name $cell]
    if {![in_level $name]} {
        continue
    }
    set master [get_property $cell ref_name]
    if {[regexp $physical $master]} {
        continue
    }
    if {[string match fakeram* $master]} {
        lappend sram_cells $cell
        continue
    }
    set library_cell [get_lib_cells -of_objects $cell]
    set area [get_property $library_cell area]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    set leaf [lindex [split $name /] end]
    if {[regexp $flow_pattern $leaf]} {
        lappend hold_cells [list $cell flow $area]
    } elseif {[regexp $eco_pattern $leaf]} {
        lappend hold_cells [list $cell eco $area]
    }
}
if {$cell_count == 0} {
    fail "$level holds no standard cells"
}

# -----------------------------------------------------------------------------
# Path queries
# -----------------------------------------------------------------------------
# A buffer's delay is read from its pin arrivals: the earliest edge at the
# fast corner, where it serves hold, and the latest at the slow corner,
# where it costs setup.
proc pin_arrival {pin} {
    global corner
    if {$corner eq "fast"} {
        set values [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
    } else {
        set values [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    }
    set arrivals {}
    foreach value $values {
        if {[string is double -strict $value] && abs($value) < 1.0e20} {
            lappend arrivals $value
        }
    }
    return $arrivals
}

proc cell_delay {cell} {
    global corner
    set input  [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set in_arrivals  [pin_arrival $input]
    set out_arrivals [pin_arrival $output]
    if {[llength $in_arrivals] != 2 || [llength $out_arrivals] != 2} {
        return ""
    }
    set rise [expr {[lindex $out_arrivals 0] - [lindex $in_arrivals 0]}]
    set fall [expr {[lindex $out_arrivals 1] - [lindex $in_arrivals 1]}]
    if {$corner eq "fast"} {
        return [expr {min($rise, $fall)}]
    }
    return [expr {max($rise, $fall)}]
}

proc clock_names {pins} {
    set names {}
    foreach pin $pins {
        foreach clock [get_property $pin clock_domains] {
            lappend names [get_full_name $clock]
        }
    }
    return [lsort -unique $names]
}

# Register groups: bit index and register suffix taken off
proc group_of {name} {
    regsub {\$_[A-Z0-9_]+$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}

proc bus_of {name} {
    return [regsub {\[[0-9]+\]$} $name {}]
}

# Module path of a register: its name up to the last dot
proc module_of {name} {
    set name [group_of $name]
    set cut [string last . $name]
    if {$cut < 0} {
        return $name
    }
    return [string range $name 0 [expr {$cut - 1}]]
}

# Unit of a top cell: the first part of its name
proc unit_of {name} {
    return [lindex [split [group_of $name] .] 0]
}

proc is_sram {cell} {
    return [string match fakeram* [get_property $cell ref_name]]
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
# Each buffer is traced forward to the endpoints it drives and back to the
# start points of its input. The first class that fits is taken: scan
# (scan inputs of flops, scan ports), SRAM inputs, crossings (a synchronizer's
# first stage, or start and end on different clocks), ports of the level,
# partition pins (top only), and register to register.
set class_order {scan sram crossing port partition register}
array set class_title {
    scan      "Scan shift"
    sram      "SRAM inputs"
    crossing  "Crossings"
    port      "Level ports"
    partition "Partition pins"
    register  "Register to register"
}
foreach class $class_order {
    set class_count($class) 0
    set class_area($class)  0.0
    set class_delay($class) 0.0
}
set mixed 0
set sram_pins [dict create]
set detail_count [dict create]
set detail_area [dict create]
set buffer_rows {}

foreach entry $hold_cells {
    lassign $entry cell origin area
    set name   [get_full_name $cell]
    set input  [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    # With nothing on its output, the buffer's own pin comes back as the end.
    set ends {}
    foreach end [get_fanout -from $output -endpoints_only -flat] {
        if {[get_property $end is_port] || [get_property $end direction] eq "input"} {
            lappend ends $end
        }
    }
    set starts [get_fanin -to $input -startpoints_only -flat]
    if {[llength $ends] == 0} {
        fail "hold buffer $name drives no endpoint"
    }

    set found {}
    set details [dict create]
    set into ""
    set from ""
    set top_start ""
    set top_end ""
    set end_names {}
    set start_clocks [clock_names $input]
    foreach end $ends {
        set end_name [get_full_name $end]
        lappend end_names $end_name
        if {[get_property $end is_port]} {
            set class [expr {[string match scan_out* $end_name] ? "scan" : "port"}]
            lappend found $class
            dict set details $class [bus_of $end_name]
            continue
        }
        set end_cell [get_cells -of_objects $end]
        set cell_name [get_full_name $end_cell]
        set end_pin  [get_property $end lib_pin_name]
        if {[is_sram $end_cell]} {
            lappend found sram
            dict lappend sram_pins $cell_name [list $name [bus_of $end_pin] $area]
            dict set details sram "$cell_name [bus_of $end_pin]"
            continue
        }
        if {$end_pin eq "SI"} {
            lappend found scan
            dict set details scan [module_of $cell_name]
            continue
        }
        if {[string match *stage1_q* $cell_name]} {
            lappend found crossing
            dict set details crossing [group_of $cell_name]
            continue
        }
        set end_clocks [clock_names [get_pins -of_objects $end_cell -filter "is_clock == 1"]]
        set shared [expr {[llength $start_clocks] == 0 || [llength $end_clocks] == 0}]
        foreach clock $start_clocks {
            if {$clock in $end_clocks} {
                set shared 1
            }
        }
        if {!$shared} {
            lappend found crossing
            dict set details crossing [group_of $cell_name]
            continue
        }
        if {![in_level $cell_name]} {
            lappend found partition
            set into [lindex [split $cell_name /] 0]
            continue
        }
        lappend found register
        dict set details register [module_of $cell_name]
        set top_end [unit_of $cell_name]
    }
    set end_classes [lsort -unique $found]

    set start_names {}
    foreach start $starts {
        set start_name [get_full_name $start]
        if {[get_property $start is_port]} {
            lappend start_names $start_name
            set class [expr {[string match scan_in* $start_name] ? "scan" : "port"}]
            lappend found $class
            if {![dict exists $details $class]} {
                dict set details $class [bus_of $start_name]
            }
            continue
        }
        set start_cell [get_full_name [get_cells -of_objects $start]]
        lappend start_names [group_of $start_cell]
        if {![in_level $start_cell]} {
            lappend found partition
            set from [lindex [split $start_cell /] 0]
        } else {
            set top_start [unit_of $start_cell]
        }
    }
    if {$into ne ""} {
        dict set details partition "$top_start to $into"
    } elseif {$from ne ""} {
        dict set details partition "$from to $top_end"
    }

    set classes [lsort -unique $found]
    if {[llength $end_classes] > 1} {
        incr mixed
    }
    foreach class $class_order {
        if {$class in $classes} {
            break
        }
    }
    set detail [dict get $details $class]
    dict incr detail_count "$class|$detail"
    dict set detail_area "$class|$detail" \
        [expr {([dict exists $detail_area "$class|$detail"] ? [dict get $detail_area "$class|$detail"] : 0.0) + $area}]
    set delay [cell_delay $cell]
    incr class_count($class)
    set class_area($class) [expr {$class_area($class) + $area}]
    if {$delay ne ""} {
        set class_delay($class) [expr {$class_delay($class) + $delay}]
    }
    set start_names [lsort -unique $start_names]
    lappend buffer_rows [list $name [get_property $cell ref_name] $origin $area $delay $class $detail \
                             [join $classes " "] [llength $ends] [lindex [lsort $end_names] 0] \
                             [llength $start_names] [lindex $start_names 0]]
}

# -----------------------------------------------------------------------------
# Chains at SRAM pins
# -----------------------------------------------------------------------------
# The hold buffers right ahead of each SRAM data pin, nearest the pin last,
# with their delay and the pin's own slack at this corner
proc driver_cell {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
        return ""
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return ""
    }
    return [get_cells -of_objects $drivers]
}

proc is_hold {cell} {
    global flow_pattern eco_pattern
    set leaf [lindex [split [get_full_name $cell] /] end]
    return [expr {[regexp $flow_pattern $leaf] || [regexp $eco_pattern $leaf]}]
}

set slack_property [expr {$corner eq "fast" ? "slack_min" : "slack_max"}]
set chain_rows {}
foreach sram $sram_cells {
    foreach pin [get_pins -of_objects $sram -filter "direction == input && is_clock == 0"] {
        set chain {}
        set cell [driver_cell $pin]
        while {$cell ne "" && [is_hold $cell]} {
            set chain [linsert $chain 0 $cell]
            set cell [driver_cell [get_pins -of_objects $cell -filter "direction == input"]]
        }
        if {[llength $chain] == 0} {
            continue
        }
        set masters {}
        set total 0.0
        set delays {}
        foreach cell $chain {
            lappend masters [regsub {_ASAP7_75t_[A-Z]+$} [get_property $cell ref_name] {}]
            set delay [cell_delay $cell]
            if {$delay ne ""} {
                set total [expr {$total + $delay}]
                lappend delays [format %.1f $delay]
            } else {
                lappend delays n/a
            }
        }
        set first [get_pins -of_objects [lindex $chain 0] -filter "direction == input"]
        set span ""
        set pin_arrivals [pin_arrival $pin]
        set first_arrivals [pin_arrival $first]
        if {[llength $pin_arrivals] == 2 && [llength $first_arrivals] == 2} {
            set rise [expr {[lindex $pin_arrivals 0] - [lindex $first_arrivals 0]}]
            set fall [expr {[lindex $pin_arrivals 1] - [lindex $first_arrivals 1]}]
            set span [format %.1f [expr {$corner eq "fast" ? min($rise, $fall) : max($rise, $fall)}]]
        }
        set slack [get_property $pin $slack_property]
        if {![string is double -strict $slack] || abs($slack) >= 1.0e20} {
            set slack ""
        } else {
            set slack [format %.1f $slack]
        }
        lappend chain_rows [list [get_full_name $pin] [llength $chain] [join $masters " "] \
                                [join $delays " "] [format %.1f $total] $span $slack \
                                [join [lmap cell $chain {get_full_name $cell}] " "]]
    }
}

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
proc csv_field {value} {
    if {[regexp {[,"]} $value]} {
        return "\"[string map {\" \"\"} $value]\""
    }
    return $value
}

proc write_csv {file header rows} {
    set handle [open $file w]
    puts $handle [join $header ,]
    foreach row $rows {
        puts $handle [join [lmap value $row {csv_field $value}] ,]
    }
    close $handle
}

set hold_count [llength $hold_cells]
set hold_area 0.0
set eco_count 0
set eco_area 0.0
foreach entry $hold_cells {
    lassign $entry cell origin area
    set hold_area [expr {$hold_area + $area}]
    if {$origin eq "eco"} {
        incr eco_count
        set eco_area [expr {$eco_area + $area}]
    }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]

write_csv $folder/hold_buffers_${level}_$corner.csv \
    {buffer master origin area_um2 delay_ps class detail classes_met endpoints first_endpoint start_groups first_start} \
    [lmap row $buffer_rows {lreplace $row 3 4 [format %.5f [lindex $row 3]] \
                                [expr {[lindex $row 4] eq "" ? "" : [format %.1f [lindex $row 4]]}]}]

set class_rows {}
foreach class $class_order {
    set mean ""
    if {$class_count($class) > 0} {
        set mean [format %.1f [expr {$class_delay($class) / $class_count($class)}]]
    }
    lappend class_rows [list $class $class_title($class) $class_count($class) \
                            [format %.2f $class_area($class)] \
                            [format %.1f [expr {$hold_area > 0 ? 100.0 * $class_area($class) / $hold_area : 0.0}]] \
                            [format %.3f [expr {100.0 * $class_area($class) / $cell_area}]] $mean]
}
write_csv $folder/hold_classes_${level}_$corner.csv \
    {class title buffers area_um2 share_of_hold_pct share_of_cells_pct mean_delay_ps} $class_rows

set detail_rows {}
foreach key [dict keys $detail_count] {
    lassign [split $key |] class detail
    lappend detail_rows [list $class $detail [dict get $detail_count $key] [format %.2f [dict get $detail_area $key]]]
}
set detail_rows [lsort -real -decreasing -index 3 $detail_rows]
write_csv $folder/hold_details_${level}_$corner.csv {class detail buffers area_um2} $detail_rows

# Buffers on the inputs of each SRAM, by bus. A buffer that reaches several
# pins of one bus counts once there.
set sram_rows {}
foreach sram [lsort -dictionary [dict keys $sram_pins]] {
    set buffers [dict create]
    set buses [dict create]
    foreach entry [lsort -unique [dict get $sram_pins $sram]] {
        lassign $entry buffer bus area
        dict set buffers $buffer $area
        dict set buses $bus $buffer 1
    }
    set total 0.0
    foreach area [dict values $buffers] {
        set total [expr {$total + $area}]
    }
    set parts {}
    foreach bus [lsort [dict keys $buses]] {
        lappend parts "$bus [dict size [dict get $buses $bus]]"
    }
    lappend sram_rows [list $sram [dict size $buffers] [format %.2f $total] [join $parts "; "]]
}
write_csv $folder/hold_srams_${level}_$corner.csv {sram buffers area_um2 buffers_by_bus} $sram_rows
write_csv $folder/hold_chains_${level}_$corner.csv \
    {sram_pin buffers masters delays_ps cell_delay_ps chain_delay_ps pin_slack_ps cells} $chain_rows

# Summary as reStructuredText
set handle [open $folder/hold_buffers_${level}_$corner.rst w]
set rule "====================  =======  =========  ==========  ==========  ========="
puts $handle $rule
puts $handle [format "%-20s  %7s  %9s  %10s  %10s  %9s" Class Buffers "Area um2" "Of hold %" "Of cells %" "Delay ps"]
puts $handle $rule
foreach row $class_rows {
    lassign $row class title count area of_hold of_cells mean
    puts $handle [format "%-20s  %7d  %9s  %10s  %10s  %9s" $title $count $area $of_hold $of_cells $mean]
}
puts $handle [format "%-20s  %7d  %9.2f  %10s  %10.3f  %9s" Total $hold_count $hold_area 100.0 $hold_share ""]
puts $handle $rule
close $handle

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
puts [format "NOTE cells %d, cell area %.2f um2" $cell_count $cell_area]
puts [format "NOTE hold buffers %d (%d of the hold ECO), %.2f um2 (%.2f um2 of the hold ECO)" \
          $hold_count $eco_count $hold_area $eco_area]
puts [format "NOTE buffers whose endpoints fall in more than one class %d" $mixed]
puts [format "%-22s %8s %10s %9s %9s" class buffers "area um2" "of hold" "delay ps"]
foreach row $class_rows {
    lassign $row class title count area of_hold of_cells mean
    puts [format "%-22s %8d %10s %8s%% %9s" $title $count $area $of_hold $mean]
}
foreach class $class_order {
    set shown 0
    foreach row $detail_rows {
        if {[lindex $row 0] eq $class && $shown < 4} {
            puts [format "NOTE   %-10s %-56s %6d %9s um2" $class [lindex $row 1] [lindex $row 2] [lindex $row 3]]
            incr shown
        }
    }
}
puts "NOTE tables in $folder"

set counted 0
foreach class $class_order {
    incr counted $class_count($class)
}
set failures 0
if {$counted != $hold_count} {
    puts "FAIL $counted hold buffers classified of $hold_count"
    incr failures
}
puts [format "FIGURE hold_buffer_count_%s %d" $level $hold_count]
puts [format "FIGURE hold_buffer_area_um2_%s %.2f" $level $hold_area]
puts [format "FIGURE hold_buffer_share_%s %.2f" $level $hold_share]
foreach class $class_order {
    puts [format "FIGURE hold_buffer_area_um2_%s_%s %.2f" $level $class $class_area($class)]
}
if {$hold_share > $hold_area_limit} {
    puts [format "FAIL hold-buffer area %.2f%% of cell area, over %.0f%%" $hold_share $hold_area_limit]
    incr failures
}
if {$failures == 0} {
    puts "PASS hold-buffer table $level"
}
exit [expr {$failures > 0}]
