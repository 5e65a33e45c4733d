# -----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement
# -----------------------------------------------------------------------------

# Hooks run inside a procedure, so the tables that the procedures below share
# live in the global namespace.
set block [ord::get_db_block]
set db    [ord::get_db]
array unset ::scan_root
array unset ::scan_first_stage

# -----------------------------------------------------------------------------
# Clock roots and synchronizer stages
# -----------------------------------------------------------------------------
# A flop's clock root is found by walking back through buffers, inverters and
# clock gates to an input port or to a clock multiplexer. Flops of one root
# share one tree, so a chain changes root only through a lockup latch.
proc scan_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_clock_root {net} {
    if {[info exists ::scan_root($net)]} {
        return $::scan_root($net)
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
        set root "undriven"
    } elseif {[string match "*dbBTerm" $driver]} {
        set root [$driver getName]
    } else {
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set root [scan_clock_root [[$inst findITerm A] getNet]]
        } elseif {[regexp {^INV} $master]} {
            set root "[scan_clock_root [[$inst findITerm A] getNet]] inverted"
        } elseif {[regexp {^ICG} $master]} {
            set root [scan_clock_root [[$inst findITerm CLK] getNet]]
        } else {
            set root "[$inst getName]/[[$driver getMTerm] getName]"
        }
    }
    set ::scan_root($net) $root
    return $root
}

proc scan_flop_root {inst} {
    return [scan_clock_root [[$inst findITerm CLK] getNet]]
}

# The first stage of a synchronizer takes its D from an input port or from a
# flop of another clock root. Its output must feed only the second stage, so
# it never ends a chain or feeds a lockup latch.
proc scan_is_first_stage {inst} {
    if {[info exists ::scan_first_stage($inst)]} {
        return $::scan_first_stage($inst)
    }
    set first  [string match "*stage1_q*" [$inst getName]]
    set net    [[$inst findITerm D] getNet]
    set driver [scan_driver $net]
    while {!$first && $driver ne "" && [string match "*dbITerm" $driver]} {
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set driver [scan_driver [[$source findITerm A] getNet]]
            continue
        }
        if {[regexp {^(SDF|DLL|DHL)} $master]} {
            set first [expr {[scan_flop_root $source] ne [scan_flop_root $inst]}]
        }
        break
    }
    if {$driver ne "" && [string match "*dbBTerm" $driver]} {
        set first 1
    }
    set ::scan_first_stage($inst) $first
    return $first
}

# -----------------------------------------------------------------------------
# Ordering
# -----------------------------------------------------------------------------
proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in a snake through bands of the given width, along x or along y.
# Bands run in the order given by direction, 1 ascending and -1 descending.
proc scan_snake {insts band along direction} {
    set keyed {}
    foreach inst $insts {
        lassign [scan_center $inst] x y
        if {$along eq "x"} {
            set row [expr {$y / $band}]
            set position $x
        } else {
            set row [expr {$x / $band}]
            set position $y
        }
        if {$row % 2} {
            set position [expr {-$position}]
        }
        lappend keyed [list [expr {$direction * $row}] $position $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap item $ordered {lindex $item 2}]
}

# A run of one root must not end on a synchronizer's first stage. The nearest
# other flop of the run is moved behind it.
proc scan_fix_run_end {run} {
    set last [expr {[llength $run] - 1}]
    if {$last < 0 || ![scan_is_first_stage [lindex $run end]]} {
        return $run
    }
    for {set i $last} {$i >= 0} {incr i -1} {
        if {![scan_is_first_stage [lindex $run $i]]} {
            set flop [lindex $run $i]
            return [concat [lreplace $run $i $i] [list $flop]]
        }
    }
    utl::error FLW 912 "Scan stitch: a run holds only synchronizer first stages."
}

# Split a list into count parts of nearly equal length
proc scan_split {items count} {
    set parts {}
    set total [llength $items]
    for {set part 0} {$part < $count} {incr part} {
        set from [expr {$part * $total / $count}]
        set to   [expr {($part + 1) * $total / $count - 1}]
        lappend parts [lrange $items $from $to]
    }
    return $parts
}

# The runs of one chain. Every chain starts and ends on the entry root, because
# its scan ports, or the partition pins that it enters, are timed on that
# clock in the functional mode. The flops of other roots lie between the two
# halves of the entry root's run.
proc scan_runs {part entry_root other_roots band along direction} {
    array set by_root {}
    foreach flop $part {
        lappend by_root([scan_flop_root $flop]) $flop
    }
    if {![info exists by_root($entry_root)] || [llength $by_root($entry_root)] < 2} {
        utl::error FLW 919 "Scan stitch: a chain holds fewer than two flops on $entry_root."
    }
    lassign [scan_split [scan_snake $by_root($entry_root) $band $along $direction] 2] first last
    set runs [list [scan_fix_run_end $first]]
    foreach root $other_roots {
        if {[info exists by_root($root)]} {
            lappend runs [scan_fix_run_end [scan_snake $by_root($root) $band $along $direction]]
        }
    }
    lappend runs [scan_fix_run_end $last]
    return $runs
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# Each chain starts on head_net and ends on the tail loads, which move to the
# output of the last element. Where the clock root changes, a lockup latch,
# transparent while its clock is low, follows the last flop of the run on that
# flop's own clock net.
proc scan_stitch_chain {chain runs head_net tail_loads} {
    set block  [ord::get_db_block]
    set latch  [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
    set net    $head_net
    set flops  0
    set lockups 0
    set run_index 0
    foreach run $runs {
        set launch [lindex [lindex $runs [expr {$run_index - 1}]] end]
        if {$run_index > 0 && [scan_flop_root $launch] ne [scan_flop_root [lindex $run 0]]} {
            set name   "scan_lockup_${chain}_$lockups"
            set lockup [odb::dbInst_create $block $latch $name]
            lassign [scan_center $launch] x y
            $lockup setLocation $x $y
            $lockup setPlacementStatus PLACED
            [$lockup findITerm CLK] connect [[$launch findITerm CLK] getNet]
            [$lockup findITerm D] connect $net
            set net [odb::dbNet_create $block "${name}_q"]
            [$lockup findITerm Q] connect $net
            incr lockups
        }
        foreach flop $run {
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect $net
            set output [$flop findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "scan_chain_[$flop getName]_qn"]
            }
            set net [$output getNet]
            incr flops
        }
        incr run_index
    }
    foreach load $tail_loads {
        $load disconnect
        $load connect $net
    }
    return [list $flops $lockups $net]
}

# The net that a scan input port drives, after its input buffer if the port
# was buffered
proc scan_head_net {bterm} {
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# The scan input port behind a net, through input buffers
proc scan_source_port {net} {
    set driver [scan_driver $net]
    while {$driver ne "" && [string match "*dbITerm" $driver]} {
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            return ""
        }
        set driver [scan_driver [[$inst findITerm A] getNet]]
    }
    if {$driver eq ""} {
        return ""
    }
    return [$driver getName]
}

# A buffer at a scan port, placed at the given point, so that the port has a
# cell of its own. It returns the net on its output.
proc scan_port_buffer {name input output point} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_y"]
    }
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    return $output
}

# -----------------------------------------------------------------------------
# Flops of this level
# -----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

array unset by_root
foreach flop $flops {
    lappend by_root([scan_flop_root $flop]) $flop
}

# The xclk port, or the top's xclk multiplexer, clocks the partitions' chain
# entries, so its root is the entry root.
set entry_root [scan_clock_root [[$block findBTerm xclk] getNet]]
set partition_master ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm xclk] ne "NULL"} {
        set partition_master [[$inst getMaster] getName]
        set entry_root [scan_clock_root [[$inst findITerm xclk] getNet]]
        break
    }
}
if {![info exists by_root($entry_root)]} {
    utl::error FLW 913 "Scan stitch: no flop is clocked from $entry_root."
}
set other_roots [lsort [lsearch -all -inline -not -exact [array names by_root] $entry_root]]
foreach root [lsort [array names by_root]] {
    utl::info FLW 914 "Scan stitch: [llength $by_root($root)] flops on $root."
}

set dbu  [$block getDbUnitsPerMicron]
set band [expr {10 * $dbu}]
set chains {}

if {$partition_master eq ""} {
    # -------------------------------------------------------------------------
    # Partition: four chains from scan_in[k] to scan_out[k]
    # -------------------------------------------------------------------------
    # The flops are cut into four parts from west to east, one for each chain,
    # and each part is taken in columns.
    set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [scan_center $flop] 0]}]]
    set chain 0
    foreach part [scan_split [lmap item $by_x {lindex $item 0}] 4] {
        set runs [scan_runs $part $entry_root $other_roots $band y 1]

        # The scan output is tied low until its chain is stitched, and the tie
        # gives way to a buffer from the chain's end.
        set in_port  [$block findBTerm "scan_in\[$chain\]"]
        set head_net [scan_head_net $in_port]
        if {[scan_driver $head_net] eq $in_port} {
            set head_net [scan_port_buffer "scan_in_buffer_$chain" $head_net NULL [scan_center $in_port]]
        }
        set out_net  [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set tie      [scan_driver $out_net]
        while {$tie ne "" && [string match "*dbITerm" $tie] \
                   && [regexp {^BUF} [[[$tie getInst] getMaster] getName]]} {
            set out_net [[[$tie getInst] findITerm A] getNet]
            set tie     [scan_driver $out_net]
        }
        if {$tie eq "" || [string match "*dbBTerm" $tie] \
                || ![regexp {^TIE} [[[$tie getInst] getMaster] getName]]} {
            utl::error FLW 915 "Scan stitch: scan_out\[$chain\] is not tied off."
        }
        set tie_point [scan_center [$tie getInst]]
        odb::dbInst_destroy [$tie getInst]

        lassign [scan_stitch_chain $chain $runs $head_net {}] count lockups end_net
        scan_port_buffer "scan_out_buffer_$chain" $end_net $out_net $tie_point
        lappend chains [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $count $lockups \
                            [[lindex [lindex $runs 0] 0] getName] [[lindex [lindex $runs end] end] getName]]
        incr chain
    }
} else {
    # -------------------------------------------------------------------------
    # Top: sixteen chains, each through its top flops into a partition
    # -------------------------------------------------------------------------
    # Every partition input that the top's scan input drives starts a chain of
    # top flops. Flops are split into a north and a south half, and each half
    # into parts from west to east, one for each chain in the order of its
    # partition. Each part is taken in rows, ending on the side nearest its
    # partition.
    set entries {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![string match "scan_in*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set port [scan_source_port [$iterm getNet]]
            if {![regexp {^scan_in\[([0-9]+)\]$} $port -> chain]} {
                continue
            }
            lassign [scan_center $inst] x y
            lappend entries [list $chain $iterm $x $y]
        }
    }
    set chain_count [llength $entries]
    if {$chain_count != 16} {
        utl::error FLW 916 "Scan stitch: $chain_count partition inputs follow a scan input, 16 expected."
    }

    set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    set north {}
    set south {}
    foreach entry $entries {
        if {[lindex $entry 3] > $middle} {
            lappend north $entry
        } else {
            lappend south $entry
        }
    }
    set north [lsort -integer -index 2 [lsort -integer -index 0 $north]]
    set south [lsort -integer -index 2 [lsort -integer -index 0 $south]]

    set by_height [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [scan_center $flop] 1]}]]
    set split_at  [expr {[llength $flops] * [llength $south] / $chain_count}]
    set halves    [list [lrange $by_height 0 [expr {$split_at - 1}]] $south -1 \
                        [lrange $by_height $split_at end] $north 1]

    foreach {half half_entries direction} $halves {
        set by_x  [lsort -integer -index 1 [lmap item $half {
            set flop [lindex $item 0]
            list $flop [lindex [scan_center $flop] 0]
        }]]
        set parts [scan_split [lmap item $by_x {lindex $item 0}] [llength $half_entries]]
        foreach entry $half_entries part $parts {
            lassign $entry chain iterm
            set runs [scan_runs $part $entry_root $other_roots $band x $direction]
            set head_net [$iterm getNet]
            set target "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lassign [scan_stitch_chain $chain $runs $head_net [list $iterm]] count lockups end_net
            lappend chains [list $chain "scan_in\[$chain\]" $target $count $lockups \
                                [[lindex [lindex $runs 0] 0] getName] [[lindex [lindex $runs end] end] getName]]
        }
    }
}

global_connect

# -----------------------------------------------------------------------------
# Chain report
# -----------------------------------------------------------------------------
# The shift simulation reads the flop counts from this file.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain  input  output  flops  lockups  first  last"
set total 0
foreach item [lsort -integer -index 0 $chains] {
    puts $report [join $item "  "]
    incr total [lindex $item 3]
}
close $report
utl::info FLW 917 "Scan stitch: [llength $chains] chains, $total of [llength $flops] flops."
if {$total != [llength $flops]} {
    utl::error FLW 918 "Scan stitch: $total flops stitched of [llength $flops]."
}
