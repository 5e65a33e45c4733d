# -----------------------------------------------------------------------------
# check_clock_tree.tcl  Clock skew and insertion delay per domain
# -----------------------------------------------------------------------------
# Run from the project's root at the slow corner, with the settings of
# load_timing.tcl and CLOCK_LEVEL (fxu_port or fxu), for example:
#   CLOCK_LEVEL=fxu_port TIMING_TOP=fxu_port TIMING_CORNER=slow
#   TIMING_SDC=constraints/fxu_port.func.sdc TIMING_DEF=CTS.def
#   CLOCK_OFFSETS=flow/fxu_port/offsets.csv
# At the top, CLOCK_OFFSETS also names u_portN=PARTITION_OFFSETS for each copy.
#   openroad -no_init -exit scripts/check_clock_tree.tcl
# At the top, TIMING_NETLISTS and TIMING_SPEF with every partition copy give
# the arrivals at the partitions' registers from the top's root.

source [file join [file dirname [info script]] load_timing.tcl]

set level [setting CLOCK_LEVEL]

# Skew and insertion limits in ps
array set skew_limit      {fxu_port 60.0  fxu 120.0}
array set insertion_limit {fxu_port 380.0 fxu 650.0}
set offset_limit 90.0

if {![info exists skew_limit($level)]} {
    fail "unknown level $level (fxu_port or fxu)"
}

# -----------------------------------------------------------------------------
# Scheduled offsets
# -----------------------------------------------------------------------------
# One row for each clock pin that the flow moves on purpose: the pin, its
# offset in ps (negative is early) and the reason. The offset is taken off
# the pin's arrival before the skew is measured.
set offsets [dict create]
set offset_rows 0
set largest_offset 0.0
set offset_entries {}
if {[info exists env(CLOCK_OFFSETS)]} {
    set offset_entries $env(CLOCK_OFFSETS)
}

# A partition's table is read once for each copy, as INSTANCE=FILE.
foreach entry $offset_entries {
    set prefix ""
    set file   $entry
    regexp {^([^=]+)=(.+)$} $entry -> prefix file
    if {![file readable $file]} {
        fail "$file cannot be read"
    }
    set handle [open $file]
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
            close $handle
            fail "$file line $line_number: want pin,offset_ps,reason"
        }
        if {$prefix ne ""} {
            set pin_name $prefix/$pin_name
        }
        set pins [get_pins -quiet $pin_name]
        if {[llength $pins] == 0} {
            close $handle
            fail "$file line $line_number: $pin_name matches no pin"
        }
        foreach pin $pins {
            dict set offsets [get_full_name $pin] $offset
        }
        incr offset_rows
        set largest_offset [expr {max($largest_offset, abs($offset))}]
    }
    close $handle
}

# -----------------------------------------------------------------------------
# Clock pins
# -----------------------------------------------------------------------------
# Register clock pins, and the clock pins of macros (SRAMs, partition views).
# Clock gates are left out: they sit higher in the tree.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $pin is_clock]} {
            dict set clock_pins [get_full_name $pin] $pin
        }
    }
}
if {[dict size $clock_pins] == 0} {
    fail "no register clock pin found"
}

# -----------------------------------------------------------------------------
# Arrivals per clock
# -----------------------------------------------------------------------------
# Arrivals are taken at the rising edge, late, from each clock's source pin,
# so that a source latency in the constraints does not count.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set earliest($clock_name) 1.0e30
    set latest($clock_name)  -1.0e30
    set aligned_low($clock_name)  1.0e30
    set aligned_high($clock_name) -1.0e30
    set count($clock_name) 0
    set root($clock_name) 0.0
    foreach source [get_property $clock sources] {
        set source_arrival [get_property $source arrival_max_rise]
        if {[string is double -strict $source_arrival] && abs($source_arrival) < 1.0e20} {
            set root($clock_name) $source_arrival
        }
    }
}

set unclocked 0
dict for {name pin} $clock_pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        incr unclocked
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) >= 1.0e20} {
        incr unclocked
        continue
    }
    set offset 0.0
    if {[dict exists $offsets $name]} {
        set offset [dict get $offsets $name]
    }
    set aligned [expr {$arrival - $offset}]
    foreach clock $clocks {
        set clock_name [get_name $clock]
        incr count($clock_name)
        if {$arrival < $earliest($clock_name)} {
            set earliest($clock_name) $arrival
            set earliest_pin($clock_name) $name
        }
        if {$arrival > $latest($clock_name)} {
            set latest($clock_name) $arrival
            set latest_pin($clock_name) $name
        }
        set aligned_low($clock_name)  [expr {min($aligned_low($clock_name), $aligned)}]
        set aligned_high($clock_name) [expr {max($aligned_high($clock_name), $aligned)}]
    }
}
if {$unclocked > 0} {
    puts "NOTE $unclocked clock pins carry no clock in this mode"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set failures 0
set measured 0
foreach clock_name [lsort [array names count]] {
    if {$count($clock_name) == 0} {
        puts "NOTE clock $clock_name reaches no register"
        continue
    }
    incr measured
    set skew      [expr {$aligned_high($clock_name) - $aligned_low($clock_name)}]
    set insertion [expr {$latest($clock_name) - $root($clock_name)}]
    puts [format "NOTE %-8s %7d pins  earliest %7.1f ps at %s" $clock_name $count($clock_name) \
              $earliest($clock_name) $earliest_pin($clock_name)]
    puts [format "NOTE %-8s %7s       latest   %7.1f ps at %s" $clock_name "" \
              $latest($clock_name) $latest_pin($clock_name)]
    puts [format "FIGURE clock_skew_%s_%s %.1f" $top $clock_name $skew]
    puts [format "FIGURE clock_insertion_%s_%s %.1f" $top $clock_name $insertion]
    if {$skew > $skew_limit($level)} {
        puts [format "FAIL %s skew %.1f ps over %.0f ps" $clock_name $skew $skew_limit($level)]
        incr failures
    }
    if {$insertion > $insertion_limit($level)} {
        puts [format "FAIL %s insertion %.1f ps over %.0f ps" $clock_name $insertion $insertion_limit($level)]
        incr failures
    }
}
if {$measured == 0} {
    fail "no clock reaches a register"
}

puts [format "NOTE %d scheduled offsets on %d pins" $offset_rows [dict size $offsets]]
puts [format "FIGURE scheduled_offset_max_%s %.1f" $top $largest_offset]
if {$largest_offset > $offset_limit} {
    puts [format "FAIL scheduled offset %.1f ps over %.0f ps" $largest_offset $offset_limit]
    incr failures
}

if {$failures == 0} {
    puts "PASS clock tree $level"
}
exit [expr {$failures > 0}]
