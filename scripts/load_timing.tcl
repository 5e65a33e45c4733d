# -----------------------------------------------------------------------------
# load_timing.tcl  Reads a level or a hierarchy for timing
# -----------------------------------------------------------------------------
# Sourced by the timing checks, with these settings in the environment:
#   TIMING_TOP, TIMING_CORNER (slow or fast), TIMING_SDC (one or more files)
#   TIMING_DEF (one level) or TIMING_NETLISTS (every level's netlist)
#   TIMING_SPEF: FILE for the top, INSTANCE=FILE for each partition copy
#   TIMING_LEF, TIMING_LIBS: views of macros that are not linked as modules
#   TIMING_PARTITION_SDC: INSTANCE=FILE, each copy's own exceptions
# A DEF without TIMING_SPEF is timed on wires estimated from the placement.

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc setting {name {default ""}} {
    global env
    if {[info exists env($name)] && $env($name) ne ""} {
        return $env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc run {command} {
    if {[catch {uplevel #0 $command} message]} {
        fail "[lindex $command 0]: $message"
    }
}

set top    [setting TIMING_TOP]
set corner [setting TIMING_CORNER]
set sdc    [setting TIMING_SDC]
set kit    [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7

array set corner_tag {slow SS fast FF}
if {![info exists corner_tag($corner)]} {
    fail "unknown corner $corner (slow or fast)"
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# One corner per session, so that no clock latency mixes two corners.
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
        lappend libraries $kit/lib/NLDM/asap7sc7p5t_[format $group $vt $corner_tag($corner)]
    }
}

# The SRAM has a typical view only, which the SDC derates.
lappend libraries $kit/lib/NLDM/fakeram_256x128.lib
if {[info exists env(TIMING_LIBS)]} {
    lappend libraries {*}$env(TIMING_LIBS)
}

foreach file [concat $libraries $sdc] {
    if {![file readable $file]} {
        fail "$file cannot be read"
    }
}
foreach library $libraries {
    run [list read_liberty $library]
}

# -----------------------------------------------------------------------------
# Layout or netlists
# -----------------------------------------------------------------------------
# The placement tools link a netlist against LEF masters, the stand-alone
# timer against Liberty alone.
set has_lef [llength [info commands read_lef]]
if {$has_lef} {
    set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        lappend lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    lappend lefs $kit/lef/fakeram_256x128.lef
    if {[info exists env(TIMING_LEF)]} {
        lappend lefs {*}$env(TIMING_LEF)
    }
    foreach lef $lefs {
        run [list read_lef $lef]
    }
}

if {[info exists env(TIMING_DEF)] && $env(TIMING_DEF) ne ""} {
    if {!$has_lef} {
        fail "a DEF needs a timer that reads LEF"
    }
    if {![file readable $env(TIMING_DEF)]} {
        fail "$env(TIMING_DEF) cannot be read"
    }
    run [list read_def $env(TIMING_DEF)]
    set source_kind layout
} else {
    set netlists [setting TIMING_NETLISTS]
    foreach netlist $netlists {
        if {![file readable $netlist]} {
            fail "$netlist cannot be read"
        }
        run [list read_verilog $netlist]
    }
    # The placement tools flatten the netlist unless told to keep modules,
    # and read_spef -path needs each partition copy as an instance.
    # The stand-alone timer would make a missing module a black box, whose
    # paths nobody times.
    if {$has_lef} {
        run [list link_design -hier $top]
    } else {
        run [list link_design -no_black_boxes $top]
    }
    if {[llength [info commands sta::network_is_linked]] && ![sta::network_is_linked]} {
        fail "$top does not link: a module or cell is missing"
    }
    set source_kind netlist
}

# A cell that no library or netlist defines would leave its paths untimed.
# Fill, decap and tap cells have no timing view.
set unlinked 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
        continue
    }
    if {[get_property $cell liberty_cell] eq ""} {
        incr unlinked
        if {$unlinked <= 5} {
            puts "NOTE no timing view for [get_full_name $cell] ([get_property $cell ref_name])"
        }
    }
}
if {$unlinked > 0} {
    fail "$unlinked instances have no timing view"
}

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------
set spef_entries {}
if {[info exists env(TIMING_SPEF)]} {
    set spef_entries $env(TIMING_SPEF)
}
foreach entry $spef_entries {
    if {[regexp {^([^=]+)=(.+)$} $entry -> instance file]} {
        if {[llength [get_cells -quiet $instance]] == 0} {
            fail "SPEF path $instance matches no instance"
        }
        set options [list -path $instance]
    } else {
        set file    $entry
        set options {}
    }
    if {![file readable $file]} {
        fail "$file cannot be read"
    }
    run [list read_spef {*}$options $file]
}

if {[llength $spef_entries] > 0} {
    set parasitics extracted
} elseif {$source_kind eq "layout"} {
    run [list source $kit/setRC.tcl]
    run [list estimate_parasitics -placement]
    set parasitics estimated
} else {
    fail "netlists without TIMING_SPEF have no parasitics"
}

# Port budgets follow the tree: the constraints place each port delay at the
# mean clock arrival once they are told that the tree is built, so the
# parasitics are read first.
set clock_model [setting TIMING_CLOCKS propagated]
if {$clock_model ni {propagated ideal}} {
    fail "unknown clock model $clock_model (propagated or ideal)"
}
set ::clock_tree_built [expr {$clock_model eq "propagated"}]
foreach file $sdc {
    run [list read_sdc $file]
}

# -----------------------------------------------------------------------------
# Exceptions of each partition copy
# -----------------------------------------------------------------------------
# TIMING_PARTITION_SDC=INSTANCE=FILE for each copy. A linked partition keeps
# its own crossing and lockup exceptions, which its SDC gives from the line
# "# Scan chains between clocks" on. They are applied below the instance:
# cells, pins and ports take its path, and its clock pclk becomes the top's
# pclkN of copy u_portN.
proc partition_exceptions {instance file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "# Scan chains between clocks" $text]
    if {$start < 0} {
        fail "$file has no section of exceptions"
    }
    set text [string range $text $start end]
    if {![regexp {(\d+)$} $instance -> copy]} {
        fail "partition instance $instance has no copy number"
    }
    set pattern {\[get_(cells|pins|ports)((?: -quiet)?) (\{[^\}]*\}|[^\s\]]+)\]}
    set out ""
    set position 0
    while {[regexp -start $position -indices $pattern $text all kind quiet argument]} {
        append out [string range $text $position [expr {[lindex $all 0] - 1}]]
        set kind_name [string range $text {*}$kind]
        set words [string trim [string range $text {*}$argument] "{}"]
        set names [lmap word $words {string cat $instance / $word}]
        if {$kind_name eq "cells"} {
            append out "\[get_cells -quiet {$names}\]"
        } else {
            append out "\[get_pins -quiet {$names}\]"
        }
        set position [expr {[lindex $all 1] + 1}]
    }
    append out [string range $text $position end]
    set out [string map [list {get_clocks pclk]} "get_clocks pclk$copy\]"] $out]
    set count [regexp -all -line {^\s*set_(max_delay|false_path|multicycle_path|min_delay)} $out]
    if {$count == 0} {
        fail "$file gave no exception for $instance"
    }
    if {[catch {uplevel #0 $out} message]} {
        fail "exceptions of $file under $instance: $message"
    }
    puts "NOTE $count exception lines of $file applied under $instance"
}

if {[info exists env(TIMING_PARTITION_SDC)]} {
    foreach entry $env(TIMING_PARTITION_SDC) {
        if {![regexp {^([^=]+)=(.+)$} $entry -> instance file] || ![file readable $file]} {
            fail "TIMING_PARTITION_SDC entry $entry is not INSTANCE=FILE"
        }
        if {[llength [get_cells -quiet $instance]] == 0} {
            fail "partition instance $instance matches no instance"
        }
        partition_exceptions $instance $file
    }
}

# TIMING_CLOCKS=ideal serves a placement without a clock tree, on which
# propagated arrivals mean nothing.
if {$clock_model eq "propagated"} {
    set_propagated_clock [all_clocks]
}

puts "NOTE $top at the $corner corner, $source_kind, $parasitics parasitics, $clock_model clocks"
