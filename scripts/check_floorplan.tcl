# -----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets of a placed level
# -----------------------------------------------------------------------------
# Run from the project's root:
#   FLOORPLAN_LEVEL=fxu_port FLOORPLAN_DEF=PLACED.def FLOORPLAN_SETTINGS=CONFIG.mk \
#   openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
# At the top, FLOORPLAN_LEF names the partition's abstract. Every failure and
# every error ends in exit status 1.

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
array set utilization_target {fxu_port 62.0 fxu 60.0}
array set top_layer          {fxu_port M5   fxu M7}
array set chain_count        {fxu_port 4    fxu 16}
set utilization_tolerance 2.0
set channel_limit         12.0
set reserved_share        [expr {1.0 / 3.0}]
set reserved_tolerance    0.01
set edge_distance         1.0
set centre_tolerance      0.05

set failures 0
set passes   0
set open     0
set level    ""
set pending  {}

# A miss listed in signoff/pending as floorplan/LEVEL/CHECK stays open, and a
# row under which nothing fails is itself a failure.
proc judge {name passed detail} {
    global failures passes open level pending
    set key floorplan/$level/$name
    set listed [dict exists $pending $key]
    if {$listed} {
        dict set pending $key used 1
    }
    if {$passed && !$listed} {
        incr passes
        puts "PASS $name: $detail"
    } elseif {$passed} {
        incr failures
        puts "FAIL $name: $detail; nothing fails under the pending row $key, so remove it"
    } elseif {$listed} {
        incr open
        puts "OPEN $name: $detail ([dict get $pending $key reason])"
    } else {
        incr failures
        puts "FAIL $name: $detail"
    }
}

proc read_pending {path} {
    global pending
    if {![file exists $path]} {
        return
    }
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*(floorplan/\S+)\s+(.*)$} $line -> key reason]} {
            dict set pending $key [dict create reason $reason used 0]
        }
    }
    close $file
}

proc note {text} {
    puts "NOTE $text"
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc box_of {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc area_of {box} {
    lassign $box x0 y0 x1 y1
    expr {($x1 - $x0) * ($y1 - $y0)}
}

proc overlap {low0 high0 low1 high1} {
    expr {min($high0, $high1) - max($low0, $low1)}
}

# Edge of the die that a pin box touches, or "inside"
proc edge_of {box} {
    global die edge_distance
    lassign $box x0 y0 x1 y1
    lassign $die dx0 dy0 dx1 dy1
    if {$y1 >= $dy1 - $edge_distance} { return north }
    if {$y0 <= $dy0 + $edge_distance} { return south }
    if {$x0 <= $dx0 + $edge_distance} { return west }
    if {$x1 >= $dx1 - $edge_distance} { return east }
    return inside
}

proc settings_of {path} {
    set values {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set values $name $value
        }
    }
    close $file
    return $values
}

proc run_checks {} {
    global env dbu die core utilization_target top_layer utilization_tolerance
    global reserved_share reserved_tolerance centre_tolerance

    # -------------------------------------------------------------------------
    # Inputs
    # -------------------------------------------------------------------------
    foreach name {FLOORPLAN_LEVEL FLOORPLAN_DEF FLOORPLAN_SETTINGS} {
        if {![info exists env($name)] || $env($name) eq ""} {
            error "$name is not set"
        }
    }
    global level
    set level $env(FLOORPLAN_LEVEL)
    read_pending signoff/pending
    if {![info exists utilization_target($level)]} {
        error "unknown level $level (fxu_port or fxu)"
    }
    foreach name {FLOORPLAN_DEF FLOORPLAN_SETTINGS} {
        if {![file readable $env($name)]} {
            error "$env($name) cannot be read"
        }
    }

    set flow [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
    set platform $flow/platforms/asap7/lef
    read_lef $platform/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/fakeram_256x128.lef
    if {[info exists env(FLOORPLAN_LEF)]} {
        foreach lef $env(FLOORPLAN_LEF) {
            read_lef $lef
        }
    }
    read_def $env(FLOORPLAN_DEF)

    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$env(FLOORPLAN_DEF) holds no design"
    }
    set dbu  [$block getDbUnitsPerMicron]
    set die  [box_of [$block getDieArea]]
    set core [box_of [$block getCoreArea]]
    set settings [settings_of $env(FLOORPLAN_SETTINGS)]
    puts [format "level %s, die %.1f x %.1f um" $level [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}]]

    # -------------------------------------------------------------------------
    # Starting utilization
    # -------------------------------------------------------------------------
    # Placed cells, taps and macros over the core; a partition counts by its outline
    set used 0.0
    set macros {}
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match "FILL*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
            continue
        }
        if {![$inst isPlaced]} {
            incr unplaced
            continue
        }
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            lappend macros $inst
        }
    }
    set utilization [expr {100.0 * $used / [area_of $core]}]
    puts [format "FIGURE utilization_pct %.2f" $utilization]
    judge placed [expr {$unplaced == 0}] "$unplaced instances are not placed"
    judge utilization [expr {abs($utilization - $utilization_target($level)) <= $utilization_tolerance}] \
        [format "%.2f%% against %.0f%% within %.1f points" $utilization $utilization_target($level) $utilization_tolerance]
    if {[dict exists $settings CORE_UTILIZATION]} {
        set given [dict get $settings CORE_UTILIZATION]
        judge settings/CORE_UTILIZATION [expr {$given == $utilization_target($level)}] "$given against $utilization_target($level)"
    }

    # -------------------------------------------------------------------------
    # Routing layers
    # -------------------------------------------------------------------------
    set wanted $top_layer($level)
    set given  [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
    judge settings/MAX_ROUTING_LAYER [expr {$given eq $wanted}] "$given against $wanted"

    set tech  [[ord::get_db] getTech]
    set limit [[$tech findLayer $wanted] getRoutingLevel]
    set high {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                    lappend high [$bterm getName]
                }
            }
        }
    }
    judge pin_layers [expr {[llength $high] == 0}] "[llength $high] signal pins above $wanted [lrange $high 0 4]"

    # -------------------------------------------------------------------------
    # Reserved M7 tracks (top)
    # -------------------------------------------------------------------------
    if {$level eq "fxu"} {
        lassign $die dx0 dy0 dx1 dy1
        set bands {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            lassign [box_of $box] x0 y0 x1 y1
            if {$y0 <= $dy0 + 0.5 && $y1 >= $dy1 - 0.5} {
                lappend bands [list $x0 $x1]
            }
        }
        set bands [lsort -real -index 0 $bands]
        set covered 0.0
        set last $dx0
        foreach band $bands {
            lassign $band x0 x1
            set x0 [expr {max($x0, $last)}]
            if {$x1 > $x0} {
                set covered [expr {$covered + $x1 - $x0}]
                set last $x1
            }
        }
        set share [expr {$covered / ($dx1 - $dx0)}]
        puts [format "FIGURE m7_reserved_pct %.2f" [expr {100.0 * $share}]]
        judge m7_reserved [expr {$share >= $reserved_share - $reserved_tolerance}] \
            [format "%.1f%% of the die width in %d full-height bands" [expr {100.0 * $share}] [llength $bands]]
        set pitches {}
        for {set i 1} {$i < [llength $bands]} {incr i} {
            lappend pitches [expr {[lindex $bands $i 0] - [lindex $bands [expr {$i - 1}] 0]}]
        }
        set even [expr {[llength $bands] >= 3}]
        if {$even} {
            set mean [expr {[tcl::mathop::+ {*}$pitches] / [llength $pitches]}]
            foreach pitch $pitches {
                if {abs($pitch - $mean) > 0.1 * $mean} {
                    set even 0
                }
            }
        }
        judge m7_bands_even $even "[llength $bands] bands, pitches [lsort -unique [lmap pitch $pitches {format %.1f $pitch}]]"
    }

    # -------------------------------------------------------------------------
    # Pin sides
    # -------------------------------------------------------------------------
    set sides {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set edges {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend edges [edge_of [box_of $box]]
                dict set sides $name box [box_of $box]
            }
        }
        dict set sides $name edge [lsort -unique $edges]
    }
    set rules {}
    if {$level eq "fxu_port"} {
        lappend rules {phy_* north} {pclk north}
        lappend rules {tx_* south} {rx_* south} {cfg_* south} {stat_* south} {xclk south}
    } else {
        lappend rules {src_* west} {ret_* west} {apb_* west}
        foreach port {0 1 2 3} {
            lappend rules [list phy${port}_* north] [list pclk$port north]
            lappend rules [list "scan_out\\\[[expr {2 * $port}]\\\]" north] [list "scan_out\\\[[expr {2 * $port + 1}]\\\]" north]
        }
        foreach port {4 5 6 7} {
            lappend rules [list phy${port}_* south] [list pclk$port south]
            lappend rules [list "scan_out\\\[[expr {2 * $port}]\\\]" south] [list "scan_out\\\[[expr {2 * $port + 1}]\\\]" south]
        }
        lappend rules {scan_in* west}
        lappend rules {xclk north} {scan_clk north}
    }
    set wrong {}
    set inside {}
    dict for {name pin} $sides {
        set edge [dict get $pin edge]
        if {[llength $edge] != 1 || $edge eq "inside"} {
            lappend inside $name
        }
        foreach rule $rules {
            lassign $rule pattern wanted_edge
            if {[string match $pattern $name] && $edge ne $wanted_edge} {
                lappend wrong "$name ($edge, not $wanted_edge)"
            }
        }
    }
    judge pins_on_edge [expr {[llength $inside] == 0}] "[llength $inside] pins off the die edge [lrange $inside 0 4]"
    judge pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins on the wrong side [lrange $wrong 0 4]"

    if {$level eq "fxu_port"} {
        # The top's xclk branch ends at the middle of the spine edge
        lassign $die dx0 dy0 dx1 dy1
        if {[dict exists $sides xclk box]} {
            lassign [dict get $sides xclk box] x0 y0 x1 y1
            set offset [expr {abs(($x0 + $x1) / 2.0 - ($dx0 + $dx1) / 2.0) / ($dx1 - $dx0)}]
            judge xclk_centred [expr {$offset <= $centre_tolerance}] [format "%.1f%% of the width from the middle" [expr {100.0 * $offset}]]
        } else {
            judge xclk_centred 0 "no xclk pin"
        }
    }

    # -------------------------------------------------------------------------
    # Macros: orientation, rows, halos and channels
    # -------------------------------------------------------------------------
    if {$level eq "fxu"} {
        check_partitions $block $sides
        check_srams $macros
        check_channels $macros
        check_halos $block $macros $settings
    } elseif {[llength $macros] > 0} {
        judge macros 0 "the partition holds [llength $macros] macros and should hold none"
    }

    # -------------------------------------------------------------------------
    # Scan flops
    # -------------------------------------------------------------------------
    check_scan $block $level
}

# Partitions: R0 against the north edge and MX against the south, west to east
proc check_partitions {block sides} {
    global core
    lassign $core cx0 cy0 cx1 cy1
    set wrong {}
    set previous {north -1e9 south -1e9}
    foreach port {0 1 2 3 4 5 6 7} {
        set inst [$block findInst u_port$port]
        if {$inst eq "NULL"} {
            lappend wrong "u_port$port missing"
            continue
        }
        set row    [expr {$port < 4 ? "north" : "south"}]
        set orient [expr {$port < 4 ? "R0" : "MX"}]
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        if {[$inst getOrient] ne $orient} {
            lappend wrong "u_port$port is [$inst getOrient], not $orient"
        }
        set gap [expr {$row eq "north" ? $cy1 - $y1 : $y0 - $cy0}]
        if {$gap > 1.0} {
            lappend wrong [format "u_port%d is %.1f um from the %s edge" $port $gap $row]
        }
        if {$x0 <= [dict get $previous $row]} {
            lappend wrong "u_port$port is not east of its western neighbour"
        }
        dict set previous $row $x0
        if {[dict exists $sides pclk$port box]} {
            lassign [dict get $sides pclk$port box] px0 py0 px1 py1
            if {$px0 < $x0 || $px1 > $x1} {
                lappend wrong "pclk$port is not over u_port$port"
            }
        }
        set span($port) [list $x0 $x1]
    }
    judge partitions [expr {[llength $wrong] == 0}] "[llength $wrong] faults [lrange $wrong 0 4]"

    # The xclk and scan_clk pins stand between u_port1 and u_port2
    set off {}
    foreach name {xclk scan_clk} {
        if {![dict exists $sides $name box] || ![info exists span(1)] || ![info exists span(2)]} {
            lappend off $name
            continue
        }
        lassign [dict get $sides $name box] px0 py0 px1 py1
        if {$px0 < [lindex $span(1) 1] || $px1 > [lindex $span(2) 0]} {
            lappend off $name
        }
    }
    judge clock_pins [expr {[llength $off] == 0}] "[llength $off] clock pins outside the channel between u_port1 and u_port2 $off"
}

# Which side of an unturned master its signal pins lie on
proc pin_side {master} {
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
                incr count
            }
        }
    }
    expr {$count && $sum / $count < [$master getWidth] / 2.0 ? "west" : "east"}
}

# SRAMs: upright in two rows, pin edges facing a partner across a channel
proc check_srams {macros} {
    global channel_limit
    set srams {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            lappend srams $inst
        }
    }
    puts "FIGURE srams [llength $srams]"
    judge sram_count [expr {[llength $srams] == 32}] "[llength $srams] of 32"

    set wrong {}
    set rows {}
    foreach inst $srams {
        set orient [$inst getOrient]
        if {$orient ni {R0 MY}} {
            lappend wrong "[$inst getName] is $orient"
        }
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        dict incr rows [format %.3f $y0]
        set side [pin_side [$inst getMaster]]
        if {$orient eq "MY"} {
            set side [expr {$side eq "west" ? "east" : "west"}]
        }
        set facing($inst) $side
        set place($inst) [list $x0 $y0 $x1 $y1]
    }
    judge sram_upright [expr {[llength $wrong] == 0}] "[llength $wrong] not upright [lrange $wrong 0 3]"
    set counts [lsort -integer [dict values $rows]]
    judge sram_rows [expr {$counts eq {16 16}}] "rows of [join $counts {, }]"

    # The nearest macro on the pin side must be an SRAM that faces back
    set unfaced {}
    foreach inst $srams {
        lassign $place($inst) x0 y0 x1 y1
        set best ""
        set best_gap 1e9
        foreach other $srams {
            if {$other eq $inst} {
                continue
            }
            lassign $place($other) ox0 oy0 ox1 oy1
            if {[overlap $y0 $y1 $oy0 $oy1] <= 0} {
                continue
            }
            set gap [expr {$facing($inst) eq "east" ? $ox0 - $x1 : $x0 - $ox1}]
            if {$gap >= 0 && $gap < $best_gap} {
                set best $other
                set best_gap $gap
            }
        }
        if {$best eq "" || $facing($best) eq $facing($inst) || $best_gap > $channel_limit || $best_gap <= 0} {
            lappend unfaced [$inst getName]
        }
    }
    judge sram_facing [expr {[llength $unfaced] == 0}] "[llength $unfaced] SRAMs whose pin edge faces no partner across a channel [lrange $unfaced 0 3]"
}

# Channels lie between neighbours in a row, and along the SRAM rows. The spine
# between two partitions is no channel where no SRAM stands in it.
proc check_channels {macros} {
    global channel_limit
    set widest 0.0
    set where ""
    set wide 0
    foreach inst $macros {
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        set sram [expr {[[$inst getMaster] getName] eq "fakeram_256x128"}]
        foreach direction {east north} {
            set nearest 1e9
            set partner ""
            foreach other $macros {
                if {$other eq $inst} {
                    continue
                }
                lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
                if {$direction eq "east"} {
                    set facing [overlap $y0 $y1 $oy0 $oy1]
                    set gap [expr {$ox0 - $x1}]
                } else {
                    set facing [overlap $x0 $x1 $ox0 $ox1]
                    set gap [expr {$oy0 - $y1}]
                }
                if {$facing > 0 && $gap >= 0 && $gap < $nearest} {
                    set nearest $gap
                    set partner $other
                }
            }
            if {$partner eq ""} {
                continue
            }
            if {$direction eq "north" && !$sram && [[$partner getMaster] getName] ne "fakeram_256x128"} {
                continue
            }
            if {$nearest > $channel_limit} {
                incr wide
            }
            if {$nearest > $widest} {
                set widest $nearest
                set where "[$inst getName] to [$partner getName]"
            }
        }
    }
    puts [format "FIGURE widest_channel_um %.2f" $widest]
    judge channels [expr {$widest <= $channel_limit}] [format "%d gaps over %.0f um, widest %.2f um (%s)" $wide $channel_limit $widest $where]
}

# Halos: from the layout, else from the settings, and free of cells
proc check_halos {block macros settings} {
    set halo_x 0.0
    set halo_y 0.0
    if {[dict exists $settings MACRO_PLACE_HALO]} {
        lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
        if {$halo_y eq ""} {
            set halo_y $halo_x
        }
    }
    set missing {}
    set keep {}
    foreach inst $macros {
        set halo [$inst getHalo]
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        if {$halo ne "NULL"} {
            lassign [box_of $halo] left bottom right top
            lappend keep [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
        } elseif {$halo_x > 0 || $halo_y > 0} {
            lappend keep [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
        } else {
            lappend missing [$inst getName]
        }
    }
    judge halos [expr {[llength $missing] == 0}] "[llength $missing] macros without a halo [lrange $missing 0 3]"

    set intruders 0
    set example ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        foreach zone $keep {
            lassign $zone kx0 ky0 kx1 ky1
            if {[overlap $x0 $x1 $kx0 $kx1] > 0.001 && [overlap $y0 $y1 $ky0 $ky1] > 0.001} {
                incr intruders
                set example [$inst getName]
                break
            }
        }
    }
    judge halos_clear [expr {$intruders == 0}] "$intruders cells inside a halo $example"
}

# Full scan: no plain flip-flops, and chains complete once stitched
proc check_scan {block level} {
    global chain_count
    set plain {}
    set scan 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(DFF|ASYNC_DFF)} $name]} {
            lappend plain [$inst getName]
        } elseif {[regexp {^SDF} $name]} {
            incr scan
        }
    }
    puts "FIGURE scan_flops $scan"
    judge scan_flops [expr {[llength $plain] == 0 && $scan > 0}] "$scan scan flops, [llength $plain] plain flops [lrange $plain 0 2]"

    # Walk each chain back from its scan output to a scan input. Every net has
    # one driver, so the walk cannot stray into the functional logic.
    set heads    0
    set complete 0
    set chained  0
    set lengths  {}
    foreach bterm [$block getBTerms] {
        if {![string match "scan_out*" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        lassign [walk_chain [$bterm getNet]] length ending
        if {$length == 0} {
            continue
        }
        incr heads
        incr chained $length
        lappend lengths $length
        if {[string match "scan_in*" $ending]} {
            incr complete
        }
    }
    if {$heads == 0} {
        note "no scan input drives a chain yet, so chains are not judged"
        return
    }
    puts "FIGURE scan_chain_lengths [join $lengths ,]"
    set chains $chain_count($level)
    judge scan_chains [expr {$heads == $chains && $complete == $chains}] "$heads of $chains scan outputs end a chain, $complete reach a scan input"
    judge scan_coverage [expr {$chained == $scan}] "$chained of $scan scan flops lie on a chain"
}

# Scan flops on a chain that ends on this net, and the scan input it starts
# from. A partition's own chains are counted at its level.
proc walk_chain {net} {
    set length 0
    set seen {}
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match "scan_in*" [$bterm getName]]} {
                return [list $length [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master]} {
            incr length
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(DLL|DHL)} $master]} {
            set net [[$inst findITerm D] getNet]
        } elseif {[[$inst getMaster] isBlock] \
                      && [regexp {^scan_out\[([0-9]+)\]$} [[$driver getMTerm] getName] -> index]} {
            set net [[$inst findITerm "scan_in\[$index\]"] getNet]
        } else {
            break
        }
    }
    return [list $length ""]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
if {[catch run_checks message]} {
    puts "FAIL run: $message"
    incr failures
} else {
    dict for {key row} $pending {
        if {[string match "floorplan/$level/*" $key] && ![dict get $row used]} {
            puts "FAIL $key: the pending row names no check of this script"
            incr failures
        }
    }
}
if {$open > 0} {
    puts "$open open items listed in signoff/pending"
}
puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
