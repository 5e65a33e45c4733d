# -----------------------------------------------------------------------------
# check_cells.tcl  SLVT share and hold-buffer area of a level
# -----------------------------------------------------------------------------
# Run from the project's root:
#   CELLS_LEVEL=fxu_port CELLS_LAYOUT=PLACED.def openroad -no_init -exit scripts/check_cells.tcl
# CELLS_LAYOUT is a DEF or a database. At the top, CELLS_LEF names the
# partition's abstract.

set slvt_limit        28.0
set hold_area_limit    7.0

# Fill, decap and tap cells carry no logic and are counted apart. So are
# macros (SRAMs and partitions), whose cells their own level counts.
set physical_classes  {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}
set physical_names    {TAPCELL_* FILLER* FILLERxp5* DECAP*}

# Hold repair names each buffer it inserts hold<N>, in the stock flow and in
# the layout tool alike, and the hold ECO of the routed layout eco_hold<N>.
set hold_pattern      {^(eco_)?hold[0-9]+$}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc required {name} {
    global env
    if {![info exists env($name)] || $env($name) eq ""} {
        fail "$name is not set"
    }
    return $env($name)
}

proc is_physical {master} {
    global physical_classes physical_names
    if {[lsearch -exact $physical_classes [$master getType]] >= 0} {
        return 1
    }
    foreach pattern $physical_names {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
set level  [required CELLS_LEVEL]
set layout [required CELLS_LAYOUT]
if {![file readable $layout]} {
    fail "$layout cannot be read"
}

if {[string match *.odb $layout]} {
    if {[catch {read_db $layout} message]} {
        fail "read_db: $message"
    }
} else {
    set flow [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
    set lef_dir $flow/platforms/asap7/lef
    set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
    foreach flavour {R L SL} {
        lappend lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    lappend lefs $lef_dir/fakeram_256x128.lef
    if {[info exists env(CELLS_LEF)]} {
        lappend lefs {*}$env(CELLS_LEF)
    }
    foreach lef $lefs {
        if {[catch {read_lef $lef} message]} {
            fail "read_lef $lef: $message"
        }
    }
    if {[catch {read_def $layout} message]} {
        fail "read_def: $message"
    }
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$layout holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Counts
# -----------------------------------------------------------------------------
set cells      0
set slvt_cells 0
set cell_area  0.0
set hold_cells 0
set hold_area  0.0
set macros     0
array set left_out {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match BLOCK* [$master getType]]} {
        incr macros
        continue
    }
    if {[is_physical $master]} {
        set prefix [lindex [split [$master getName] x_] 0]
        if {![info exists left_out($prefix)]} {
            set left_out($prefix) 0
        }
        incr left_out($prefix)
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
    set leaf [lindex [split [$inst getName] "/"] end]
    if {[regexp $hold_pattern $leaf]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
}

if {$cells == 0} {
    fail "$layout holds no standard cells"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]

foreach prefix [lsort [array names left_out]] {
    puts [format "NOTE left out %-10s %8d" $prefix $left_out($prefix)]
}
puts [format "NOTE macros            %8d" $macros]
puts [format "NOTE cells             %8d" $cells]
puts [format "NOTE SLVT cells        %8d" $slvt_cells]
puts [format "NOTE cell area         %12.2f um2" $cell_area]
puts [format "NOTE hold buffers      %8d  %10.2f um2" $hold_cells $hold_area]

puts [format "FIGURE slvt_share_%s %.2f" $level $slvt_share]
puts [format "FIGURE hold_buffer_area_%s %.2f" $level $hold_share]

set failures 0
if {$slvt_share > $slvt_limit} {
    puts [format "FAIL SLVT share %.2f%% over %.0f%%" $slvt_share $slvt_limit]
    incr failures
}
if {$hold_share > $hold_area_limit} {
    puts [format "FAIL hold-buffer area %.2f%% over %.0f%%" $hold_share $hold_area_limit]
    incr failures
}
if {$failures == 0} {
    puts "PASS cells $level"
}
exit [expr {$failures > 0}]
