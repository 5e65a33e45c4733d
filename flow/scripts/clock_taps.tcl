# -----------------------------------------------------------------------------
# clock_taps.tcl  SRAM clock taps set again on global routes
# -----------------------------------------------------------------------------

# post_cts.tcl sets each SRAM tap on estimated wires, and the routed offsets
# then spread over 80 ps. The global routes predict the routed arrival at an
# SRAM pin to within about 10 ps, so the taps are measured and set again
# here: delay stages are added ahead of an early tap gate, taken off a late
# one, and the buffer at the SRAM pin is sized last for the remainder.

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

proc tap_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tap_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return ""
}

# Mean clock arrival at the registers that launch into a macro's data
# inputs, as the offsets check counts it
proc tap_reference {inst_name} {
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
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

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

# Delay stages ahead of a tap gate, nearest the gate first
proc tap_stages {gate} {
  set stages {}
  set input [$gate findITerm CLK]
  while {1} {
    set driver [tap_driver [$input getNet]]
    if {$driver eq "" || ![regexp {^clock_tap_[0-9]+_(delay|late)_} [[$driver getInst] getName]]} {
      break
    }
    lappend stages [$driver getInst]
    set input [tap_input [$driver getInst]]
  }
  return $stages
}

proc tap_error {tap} {
  lassign $tap gate pin target
  return [expr {[tap_arrival $pin] - $target}]
}

proc tap_route {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# With the extraction rules read, the estimates on the global routes come
# near the final extraction, which the offsets are checked on.
set_extraction_rules_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set block        [ord::get_db_block]
set offsets      [tap_offsets $::env(CTS_OFFSETS)]
set delay_master [[ord::get_db] findMaster $::env(CTS_TAP_DELAY)]

# Each tap gate (clock_tap_N) drives a buffer (clock_tap_N_driver) at the
# SRAM pin. The target is fixed here, before any tap moves the tree.
set taps {}
foreach gate [$block getInsts] {
  if {![regexp {^clock_tap_[0-9]+$} [$gate getName]]} {
    continue
  }
  set pin_driver [$block findInst [$gate getName]_driver]
  if {$pin_driver eq "NULL"} {
    continue
  }
  foreach iterm [[[tap_output $pin_driver] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set sram [[$iterm getInst] getName]
      set pin  "$sram/[[$iterm getMTerm] getName]"
      set offset 0.0
      if {[dict exists $offsets $pin]} {
        set offset [dict get $offsets $pin]
      }
      set reference [tap_reference $sram]
      if {$reference ne ""} {
        lappend taps [list $gate $pin [expr {$reference + $offset}] $pin_driver]
      }
    }
  }
}
puts "Clock taps to set: [llength $taps]"

# Stages ahead of the gate, up to three rounds of routing. The delay of a
# stage is learnt from the round before.
set stage_delay [dict create]
set last_change [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set changes {}
  foreach tap $taps {
    lassign $tap gate pin target
    set name  [$gate getName]
    set error [tap_error $tap]
    if {![dict exists $stage_delay $name]} {
      dict set stage_delay $name 25.0
    }
    if {[dict exists $last_change $name]} {
      lassign [dict get $last_change $name] last_error count
      set learnt [expr {($error - $last_error) / double($count)}]
      if {$count != 0 && $learnt > 8.0 && $learnt < 45.0} {
        dict set stage_delay $name $learnt
      }
      dict unset last_change $name
    }
    set delay [dict get $stage_delay $name]
    set count [expr {int(round(-$error / $delay))}]
    if {$count > 0 || ($count < 0 && [llength [tap_stages $gate]] > 0)} {
      lappend changes [list $tap $count $error]
    }
    puts [format "Clock tap %-44s round %d target %6.1f error %6.1f stage %5.1f" $pin $round $target $error $delay]
  }
  if {[llength $changes] == 0} {
    break
  }

  global_route -start_incremental
  foreach change $changes {
    lassign $change tap count error
    lassign $tap gate
    set input [$gate findITerm CLK]
    lassign [$gate getLocation] gate_x gate_y
    set done 0
    for {set stage 0} {$stage < $count} {incr stage} {
      set name "[$gate getName]_late_${round}_$stage"
      set buffer [odb::dbInst_create $block $delay_master $name]
      set net    [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      $buffer setLocation $gate_x $gate_y
      $buffer setPlacementStatus PLACED
      [tap_input $buffer] connect [$input getNet]
      [tap_output $buffer] connect $net
      $input disconnect
      $input connect $net
      incr done
    }
    foreach buffer [lrange [tap_stages $gate] 0 [expr {-$count - 1}]] {
      set net [[tap_output $buffer] getNet]
      set feed [[tap_input $buffer] getNet]
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr done -1
    }
    if {$done != 0} {
      dict set last_change [$gate getName] [list $error $done]
    }
  }
  tap_route
  puts "Clock taps: round $round, [llength $changes] taps changed and routed again"
}

# -----------------------------------------------------------------------------
# Pin buffer sizes
# -----------------------------------------------------------------------------
# The remainder, below a stage, is taken up by the size of the buffer at the
# SRAM pin, which spans about 20 ps. Sizes change no connection, so each is
# measured on the same routes.
set sizes {}
foreach master_name $::env(CTS_TAP_DRIVERS) {
  set master [[ord::get_db] findMaster $master_name]
  if {$master ne "NULL"} {
    lappend sizes $master
  }
}

global_route -start_incremental
set worst 0.0
set count 0
foreach tap $taps {
  lassign $tap gate pin target pin_driver
  set best [$pin_driver getMaster]
  set best_error [tap_error $tap]
  if {abs($best_error) > 2.0} {
    foreach master $sizes {
      $pin_driver swapMaster $master
      estimate_parasitics -global_routing
      set error [tap_error $tap]
      if {abs($error) < abs($best_error)} {
        set best $master
        set best_error $error
      }
    }
    $pin_driver swapMaster $best
  }
  set worst [expr {max($worst, abs($best_error))}]
  if {abs($best_error) > 5.0} {
    incr count
  }
}
tap_route

foreach tap $taps {
  lassign $tap gate pin target pin_driver
  puts [format "Clock tap %-44s stages %d buffer %-20s target %6.1f error %6.1f" $pin \
            [llength [tap_stages $gate]] [[$pin_driver getMaster] getName] $target [tap_error $tap]]
}
puts [format "Clock taps: %d of %d more than 5 ps off on the global routes, worst %.1f ps" $count [llength $taps] $worst]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The SRAM clocks moved, and with them the slack at the SRAM pins.
global_route -start_incremental
repair_timing_helper
tap_route

report_worst_slack -max
report_worst_slack -min
report_tns
