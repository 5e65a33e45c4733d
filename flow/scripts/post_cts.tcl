# -----------------------------------------------------------------------------
# post_cts.tcl  Macro clock taps, port budgets, repair
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Tree queries
# -----------------------------------------------------------------------------
proc tap_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1.0e20} {
    return ""
  }
  return $arrival
}

proc tap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tap_iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets of a tree below a root net, through buffers only, so that a tap is
# never taken behind a clock gate.
proc tap_tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
          || [string match clock_tap_* [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Registers fed by a set of nets: sinks that are neither buffers, clock
# gates nor macros
proc tap_register_arrivals {nets} {
  set arrivals {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock]
          || [regexp {^(BUF|ICG|INV)} [$master getName]]} {
        continue
      }
      set arrival [tap_arrival [tap_iterm_name $iterm]]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  return $arrivals
}

# Clock arrivals at the registers that launch into a macro's data inputs
proc tap_input_register_arrivals {inst_name} {
  set inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input && is_clock == 0"]
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      continue
    }
    set clock_pins $start
    if {![get_property $start is_clock]} {
      set clock_pins [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock == 1"]
    }
    foreach clock_pin $clock_pins {
      set arrival [tap_arrival [get_full_name $clock_pin]]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  return $arrivals
}

proc tap_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The tree latency inside a hardened block, from its slow Liberty view
# (max_clock_tree_path, rising, at a 20 ps input slew). SRAMs have none.
proc tap_macro_latency {master_name pin_name} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {[file extension $file] eq ".gz" || ![file readable $file]} {
      continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set cell [string first "cell (\"$master_name\")" $text]
    if {$cell < 0} {
      set cell [string first "cell ($master_name)" $text]
    }
    if {$cell < 0} {
      continue
    }
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
      set scale 1000.0
    }
    set pin [string first "pin(\"$pin_name\")" $text $cell]
    set arc [string first max_clock_tree_path $text $pin]
    if {$pin < 0 || $arc < 0} {
      return 0.0
    }
    regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    regexp $pattern $text -> index
    set slews  [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      if {[lindex $slews $i] >= 20.0 / $scale} {
        break
      }
    }
    set s0 [lindex $slews [expr {$i - 1}]]
    set s1 [lindex $slews $i]
    set v0 [lindex $values [expr {$i - 1}]]
    set v1 [lindex $values $i]
    return [expr {$scale * ($v0 + ($v1 - $v0) * (20.0 / $scale - $s0) / ($s1 - $s0))}]
  }
  return 0.0
}

# A clock buffer at a place, on a net of its own
proc tap_buffer {block name master x y input} {
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isInputSignal]} {
      $iterm connect $input
    }
  }
  return $buffer
}

# The input pin of a buffer
proc tap_input_of {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# Scheduled offsets in ps by pin, negative for an early clock
proc tap_offsets {file} {
  set offsets [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || [string match pin,* $line]} {
      continue
    }
    set fields [split $line ,]
    dict set offsets [string trim [lindex $fields 0]] [string trim [lindex $fields 1]]
  }
  close $handle
  return $offsets
}

# -----------------------------------------------------------------------------
# Macro clock taps
# -----------------------------------------------------------------------------
# Each SRAM clock pin that pre_cts.tcl took off the tree gets a copy of its
# own clock gate beside it, fed from the ungated tree, because the gated net
# itself comes too late for an early offset. The tree net is chosen so that
# the SRAM sees the mean clock arrival of the registers that launch into its
# inputs, plus its scheduled offset. Each choice is measured and the best of
# eight is kept, and a tap that still comes early gets delay stages ahead of
# its gate.
# Partition clock pins are only collected here.
if {[info exists ::cts_detached] && [llength $::cts_detached] > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set block        [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $::env(CTS_TAP_DELAY)]
  set offsets      [dict create]
  if {[info exists ::env(CTS_OFFSETS)] && $::env(CTS_OFFSETS) ne ""} {
    set offsets [tap_offsets $::env(CTS_OFFSETS)]
  }

  # References, taken before any tap moves the tree
  set plans {}
  set partition_plans {}
  foreach detached $::cts_detached {
    lassign $detached inst_name pin_name net_name
    set inst    [$block findInst $inst_name]
    set root    [$block findNet $net_name]
    set driver  [tap_driver $root]
    set latency [tap_macro_latency [[$inst getMaster] getName] $pin_name]
    set gate    ""
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
    }

    if {$latency > 0.0} {
      set references {}
      set clocks [get_property [get_pins [tap_iterm_name $driver]] clocks]
      foreach register [all_registers -clock $clocks -clock_pins] {
        set db_pin [sta::sta_to_db_pin $register]
        if {$db_pin eq "NULL" || [[[$db_pin getInst] getMaster] isBlock]} {
          continue
        }
        set arrival [tap_arrival [get_full_name $register]]
        if {$arrival ne ""} {
          lappend references $arrival
        }
      }
    } else {
      set references [tap_input_register_arrivals $inst_name]
      if {[llength $references] == 0} {
        set references [tap_register_arrivals [tap_tree_nets $root]]
      }
    }

    # Candidates lie on the ungated tree above the gate, or below the root
    if {$gate ne ""} {
      set top_net [[$gate findITerm CLK] getNet]
      while {[set up [tap_driver $top_net]] ne ""
             && [string match BUF* [[[$up getInst] getMaster] getName]]} {
        foreach up_iterm [[$up getInst] getITerms] {
          if {[$up_iterm isInputSignal]} {
            set top_net [$up_iterm getNet]
          }
        }
      }
      set nets [tap_tree_nets $top_net]
    } else {
      set nets [tap_tree_nets $root]
    }

    set pin "$inst_name/$pin_name"
    set offset 0.0
    if {[dict exists $offsets $pin]} {
      set offset [dict get $offsets $pin]
    }
    set reference [tap_mean $references]
    if {$latency > 0.0} {
      lappend partition_plans [list $inst $pin_name $root $reference $latency $offset]
    } else {
      lappend plans [list $inst $pin_name $gate $nets $reference $latency $offset]
    }
  }

  # Where clock_taps.tcl sets the taps again on the global routes, they are
  # aimed CTS_TAP_MARGIN ps early here, because stages are easier added
  # there than taken off.
  set margin 0.0
  if {[info exists ::env(CTS_TAP_MARGIN)] && $::env(CTS_TAP_MARGIN) ne ""} {
    set margin $::env(CTS_TAP_MARGIN)
  }

  set index 0
  foreach plan $plans {
    lassign $plan inst pin_name gate nets reference latency offset
    set iterm  [$inst findITerm $pin_name]
    set pin    "[$inst getName]/$pin_name"
    set target [expr {$reference + $offset - $latency - $margin}]

    # Tap cell beside the pin
    if {$gate ne ""} {
      set master [[ord::get_db] findMaster $::env(CTS_TAP_GATE)]
      set correction 35.0
    } else {
      set master [[ord::get_db] findMaster $::env(CTS_TAP_BUFFER)]
      set correction 20.0
    }
    set pin_box [$iterm getBBox]
    set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set tap     [odb::dbInst_create $block $master clock_tap_$index]
    set tap_net [odb::dbNet_create $block clock_tap_net_$index]
    $tap_net setSigType CLOCK
    $tap setLocation $pin_x $pin_y
    $tap setPlacementStatus PLACED
    foreach tap_iterm [$tap getITerms] {
      set tap_pin [[$tap_iterm getMTerm] getName]
      if {[$tap_iterm isOutputSignal]} {
        $tap_iterm connect $tap_net
      } elseif {$gate ne "" && $tap_pin ne "CLK" && [$tap_iterm isInputSignal]} {
        $tap_iterm connect [[$gate findITerm $tap_pin] getNet]
      } elseif {[$tap_iterm isInputSignal]} {
        set tap_input $tap_iterm
      }
    }
    $iterm connect $tap_net

    # The gate alone drives the SRAM pin (25 fF) at over 130 ps of slew at
    # SS, which makes its delay follow every change of the wire. A buffer
    # beside the pin takes that load.
    if {[info exists ::env(CTS_TAP_DRIVER)] && $::env(CTS_TAP_DRIVER) ne ""} {
      set driver_master [[ord::get_db] findMaster $::env(CTS_TAP_DRIVER)]
      set pin_driver [tap_buffer $block [$tap getName]_driver $driver_master $pin_x $pin_y $tap_net]
      $iterm disconnect
      $iterm connect [$block findNet [$pin_driver getName]_net]
      set correction [expr {$correction + 15.0}]
    }

    # A tap far from its tree net would hang the whole wire on that net, and
    # six taps on one trunk took it to 141 ps of slew. With CTS_TAP_FEED a
    # buffer beside the net's driver takes the wire instead.
    set choice_input $tap_input
    set feed ""
    if {[info exists ::env(CTS_TAP_FEED)] && $::env(CTS_TAP_FEED) ne ""} {
      set feed     [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_TAP_FEED)] [$tap getName]_feed]
      set feed_net [odb::dbNet_create $block [$tap getName]_feed_net]
      $feed_net setSigType CLOCK
      $feed setLocation $pin_x $pin_y
      $feed setPlacementStatus PLACED
      foreach feed_iterm [$feed getITerms] {
        if {[$feed_iterm isOutputSignal]} {
          $feed_iterm connect $feed_net
        } elseif {[$feed_iterm isInputSignal]} {
          set choice_input $feed_iterm
        }
      }
      $tap_input connect $feed_net
      set correction [expr {$correction + 20.0}]
    }
    incr index

    # Candidate nets within reach, estimated at the driver's arrival, the
    # tap cell and the wire to the pin
    set candidates {}
    foreach net $nets {
      set driver [tap_driver $net]
      if {$driver eq ""} {
        continue
      }
      set arrival [tap_arrival [tap_iterm_name $driver]]
      if {$arrival eq ""} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]]
      lappend candidates [list $net $arrival $distance]
    }
    set near {}
    foreach candidate $candidates {
      if {[lindex $candidate 2] <= 250.0} {
        lappend near $candidate
      }
    }

    set tried {}
    set best ""
    set best_error 1.0e30
    for {set attempt 0} {$attempt < 8} {incr attempt} {
      set choice ""
      set choice_cost 1.0e30
      foreach candidate $near {
        lassign $candidate net arrival distance
        if {[$net getName] in $tried} {
          continue
        }
        set estimate [expr {$arrival + $correction + 0.1 * $distance}]
        set cost [expr {abs($estimate - $target) + 0.05 * $distance}]
        if {$cost < $choice_cost} {
          set choice $net
          set choice_cost $cost
        }
      }
      if {$choice eq ""} {
        break
      }
      lappend tried [$choice getName]
      if {$attempt > 0} {
        $choice_input disconnect
      }
      $choice_input connect $choice
      if {$feed ne ""} {
        $feed setLocation {*}[[[tap_driver $choice] getInst] getLocation]
      }
      estimate_parasitics -placement
      set arrival [tap_arrival $pin]
      set error [expr {$arrival - $target}]
      if {abs($error) < abs($best_error)} {
        set best $choice
        set best_error $error
      }
      if {abs($error) <= 3.0} {
        break
      }
      set correction [expr {$correction + $error}]
    }
    if {[$choice_input getNet] ne $best} {
      $choice_input disconnect
      $choice_input connect $best
      if {$feed ne ""} {
        $feed setLocation {*}[[[tap_driver $best] getInst] getLocation]
      }
      estimate_parasitics -placement
    }

    set arrival [tap_arrival $pin]
    for {set stage 0} {$stage < 6 && $arrival < $target - 4.0} {incr stage} {
      set feed  [$tap_input getNet]
      set delay [tap_buffer $block [$tap getName]_delay_$stage $delay_master $pin_x $pin_y $feed]
      $tap_input disconnect
      $tap_input connect [$block findNet [$delay getName]_net]
      estimate_parasitics -placement
      set previous $arrival
      set arrival [tap_arrival $pin]
      if {abs($arrival - $target) >= abs($previous - $target)} {
        set delay_net [$block findNet [$delay getName]_net]
        $tap_input disconnect
        $tap_input connect $feed
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
        estimate_parasitics -placement
        set arrival $previous
        break
      }
    }

    puts [format "Clock tap %-44s on %-28s reference %6.1f latency %6.1f offset %6.1f target %6.1f arrival %6.1f" \
              $pin [$best getName] $reference $latency $offset $target [tap_arrival $pin]]
  }
}

# -----------------------------------------------------------------------------
# Partition clock branch
# -----------------------------------------------------------------------------
# The partitions' clock pins get a branch of their own from the root net: a
# buffer at the root, a tree that the tree builder balances over the pins,
# and a delay chain ahead of the buffer whose length puts the mean pin
# arrival at the target. Near the partitions the register tree is already
# too late for them, so they cannot be tapped there.
if {[info exists partition_plans] && [llength $partition_plans] > 0} {
  lassign [lindex $partition_plans 0] inst pin_name root reference latency offset
  set target [expr {$reference + $offset - $latency}]
  lassign [[[tap_driver $root] getInst] getLocation] root_x root_y

  proc tap_partition_mean {plans} {
    set arrivals {}
    foreach plan $plans {
      lassign $plan inst pin_name
      lappend arrivals [tap_arrival "[$inst getName]/$pin_name"]
    }
    return [tap_mean $arrivals]
  }

  set buffer_master [[ord::get_db] findMaster $::env(CTS_TAP_BUFFER)]
  set branch [tap_buffer $block clock_tap_partitions $buffer_master $root_x $root_y $root]
  foreach plan $partition_plans {
    lassign $plan inst pin_name
    [$inst findITerm $pin_name] connect [$block findNet clock_tap_partitions_net]
  }
  clock_tree_synthesis -clk_nets clock_tap_partitions_net -repair_clock_nets
  estimate_parasitics -placement

  set delay_master [[ord::get_db] findMaster $::env(CTS_TAP_DELAY)]
  set mean [tap_partition_mean $partition_plans]
  set step 15.0
  set stage 0
  while {$mean + $step / 2.0 < $target && $stage < 40} {
    set input  [tap_input_of $branch]
    set feed   [$input getNet]
    set delay  [tap_buffer $block clock_tap_delay_$stage $delay_master $root_x $root_y $feed]
    $input disconnect
    $input connect [$block findNet clock_tap_delay_${stage}_net]
    estimate_parasitics -placement
    set previous $mean
    set mean [tap_partition_mean $partition_plans]
    set step [expr {max(5.0, $mean - $previous)}]
    incr stage
  }

  foreach plan $partition_plans {
    lassign $plan inst pin_name
    set pin "[$inst getName]/$pin_name"
    puts [format "Clock tap %-44s after %2d delay stages reference %6.1f latency %6.1f offset %6.1f target %6.1f arrival %6.1f" \
              $pin $stage $reference $latency $offset $target [tap_arrival $pin]]
  }
}

# -----------------------------------------------------------------------------
# Port budgets and repair
# -----------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the registers, which is
# known only once the tree stands, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Where the level names delay cells for hold, setup is repaired first with
# the usual buffers, and the delay cells are free for the hold repair alone.
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
  repair_timing_helper -setup
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing_helper -hold
  set_dont_use $::env(HOLD_DELAY_CELLS)
} else {
  repair_timing_helper
}
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
write_def $::env(RESULTS_DIR)/4_cts.def
