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

# The first stage of a synchronizer is the wrappers' stage1_q, or any flop
# that takes its D from a flop of another clock root. Its output must feed
# only the second stage, so it never ends a chain or feeds a lockup latch.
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

# The runs of one chain: its first flops on the entry root, the flops of the
# other roots one run each, and its last flops on the entry root. Every chain
# starts and ends on the entry root, because its scan ports, or the partition
# pins that it enters, are timed on that clock in the functional mode.
proc scan_chain_runs {first middle last band along direction} {
    if {$first eq {} || $last eq {}} {
        utl::error FLW 919 "Scan stitch: a chain has no flop of the entry root at one end."
    }
    array set by_root {}
    foreach flop $middle {
        lappend by_root([scan_flop_root $flop]) $flop
    }
    set runs [list [scan_fix_run_end [scan_snake $first $band $along $direction]]]
    foreach root [lsort [array names by_root]] {
        lappend runs [scan_fix_run_end [scan_snake $by_root($root) $band $along $direction]]
    }
    lappend runs [scan_fix_run_end [scan_snake $last $band $along $direction]]
    return $runs
}

# Flops sorted by one coordinate, 0 for x and 1 for y
proc scan_sort {flops axis} {
    set keyed [lmap flop $flops {list $flop [lindex [scan_center $flop] $axis]}]
    return [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]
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
    set chain 0
    foreach part [scan_split [scan_sort $flops 0] 4] {
        set entry  {}
        set others {}
        foreach flop $part {
            if {[scan_flop_root $flop] eq $entry_root} {
                lappend entry $flop
            } else {
                lappend others $flop
            }
        }
        lassign [scan_split [scan_sort $entry 0] 2] first last
        set runs [scan_chain_runs $first $others $last $band y 1]

        # The scan output is tied low until its chain is stitched, and the tie
        # gives way to a buffer from the chain's end.
        # The buffer at the scan input is kept through timing repair, which
        # could otherwise leave the port's own wire to drive the first flop.
        set in_port  [$block findBTerm "scan_in\[$chain\]"]
        set head_net [scan_head_net $in_port]
        if {[scan_driver $head_net] eq $in_port} {
            set head_net [scan_port_buffer "scan_in_buffer_$chain" $head_net NULL [scan_center $in_port]]
        }
        [[scan_driver $head_net] getInst] setDoNotTouch 1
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
    # Every partition input that the top's scan input drives ends a chain of
    # top flops. The scan inputs and the flops of the fclk and aclk roots lie
    # at the west end, so each chain takes a few xclk flops there, then a
    # share of the other roots' flops, and then its part of the remaining
    # xclk flops. Those are split into a north and a south half, and each
    # half into parts from west to east, one for each chain in the order of
    # its partition. Each part is taken in rows, ending on the side nearest
    # its partition.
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
    set ordered [concat $south $north]

    set entry  [scan_sort $by_root($entry_root) 0]
    set others {}
    foreach root $other_roots {
        set others [concat $others [scan_sort $by_root($root) 1]]
    }

    # West-end flops, from south to north in the order of the chains. Those
    # that start a chain are no synchronizer stages.
    set head_count [expr {4 * $chain_count}]
    set heads      {}
    set rest       {}
    foreach flop $entry {
        if {[llength $heads] < $head_count && ![scan_is_first_stage $flop]} {
            lappend heads $flop
        } else {
            lappend rest $flop
        }
    }
    set heads   [scan_split [scan_sort $heads 1] $chain_count]
    # The other roots follow one another, so that each root's flops take
    # neighbouring chains. A share that holds only synchronizer first stages
    # joins its neighbour's share of the same root.
    set middles [scan_split $others $chain_count]
    for {set i 0} {$i < $chain_count} {incr i} {
        foreach root $other_roots {
            set share [lmap flop [lindex $middles $i] {
                expr {[scan_flop_root $flop] eq $root ? $flop : [continue]}
            }]
            if {$share eq {} || [lsearch -exact -not [lmap flop $share {scan_is_first_stage $flop}] 1] >= 0} {
                continue
            }
            foreach neighbour [list [expr {$i - 1}] [expr {$i + 1}]] {
                set next [lindex $middles $neighbour]
                if {$neighbour >= 0 && [lsearch -exact [lmap flop $next {scan_flop_root $flop}] $root] >= 0} {
                    set kept [lmap flop [lindex $middles $i] {expr {$flop in $share ? [continue] : $flop}}]
                    lset middles $i $kept
                    lset middles $neighbour [concat $next $share]
                    break
                }
            }
        }
    }
    set entry   [scan_sort $rest 1]

    set split_at [expr {[llength $entry] * [llength $south] / $chain_count}]
    set tails    [concat \
        [scan_split [scan_sort [lrange $entry 0 [expr {$split_at - 1}]] 0] [llength $south]] \
        [scan_split [scan_sort [lrange $entry $split_at end] 0] [llength $north]]]

    foreach item $ordered head $heads others $middles tail $tails {
        lassign $item chain iterm
        set direction [expr {$item in $north ? 1 : -1}]
        set runs [scan_chain_runs $head $others $tail $band x $direction]
        set target "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [scan_stitch_chain $chain $runs [$iterm getNet] [list $iterm]] count lockups end_net
        lappend chains [list $chain "scan_in\[$chain\]" $target $count $lockups \
                            [[lindex [lindex $runs 0] 0] getName] [[lindex [lindex $runs end] end] getName]]
    }
}

global_connect

# The later placement steps read the floorplan's constraints, which were
# written before the lockup latches existed. They are read again and written
# over that copy, so that the latches' exceptions hold from here on.
read_sdc $::env(LEVEL_SDC)
write_sdc -no_timestamp $::env(RESULTS_DIR)/2_floorplan.sdc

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
