# -----------------------------------------------------------------------------
# eco_sram_hold.tcl  Hold buffers at SRAM inputs traded for the clock offset
# -----------------------------------------------------------------------------

# eco_taps.tcl leaves a tap off its plan when moving it would take the setup
# at the SRAM's data pins under its floor. Such a tap's SRAM usually has the
# flow's hold buffer chains at its pins, put there for FF hold that the
# planned early clock was meant to give. For each such SRAM this session
# removes buffers from those chains, as far as every input keeps
# ECO_SRAM_HOLD_FLOOR ps of hold at FF once the clock stands at its plan, so
# that eco_taps.tcl can then move the tap. An SRAM for which no such choice
# leaves the setup for the move stops the session. The SS move is scaled to FF by the
# smaller of two ratios: the tap's offset at FF to its offset at SS, and the
# delay of the tap's own cells at FF to that at SS.

set kit $::env(KIT_DIR)
set_thread_count $::env(ECO_THREADS)
set window      $::env(ECO_TAP_WINDOW)
set setup_floor $::env(ECO_TAP_SETUP_FLOOR)
set hold_floor  $::env(ECO_SRAM_HOLD_FLOOR)

# -----------------------------------------------------------------------------
# Libraries, layout and scenes
# -----------------------------------------------------------------------------
foreach grade {SS FF} {
  set libraries($grade) {}
  foreach flavour {RVT LVT} {
    foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${flavour}_${grade}_nldm_2\[12\]*.lib*]] {
      read_liberty $lib
      lappend libraries($grade) $lib
    }
  }
  foreach lib $::env(ECO_LIBS_$grade) {
    read_liberty $lib
    lappend libraries($grade) $lib
  }
}
read_db $::env(ECO_INPUT)
source $kit/setRC.tcl

# The layer ranges of the flow's global route, which a new session lacks
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

# The first mode is the one in which the taps are set.
set ::clock_tree_built 1
set scenes {}
foreach sdc $::env(ECO_SDCS) {
  set mode [lindex [split [file tail $sdc] .] end-1]
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} grade {SS FF} {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($grade)
    lappend scenes ${mode}_$corner
  }
}
set slow_scenes [lsearch -all -inline $scenes *_slow]
set fast_scenes [lsearch -all -inline $scenes *_fast]
set tap_slow    [lindex $slow_scenes 0]
set tap_fast    [lindex $fast_scenes 0]

set spef $::env(ECO_DIR)/eco_sram_hold.spef
proc eco_extract {} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $::spef
  read_spef $::spef
}
eco_extract

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Tree and slack queries
# -----------------------------------------------------------------------------
# Late arrival of the rising clock edge in one scene. A pin's arrival
# property takes the worst of all scenes, so the scene's report is read.
proc eco_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  set arrival ""
  foreach {match late} [regexp -all -inline {\^\) r [-0-9.]+:([-0-9.]+)} $text] {
    if {$arrival eq "" || $late > $arrival} {
      set arrival $late
    }
  }
  return $arrival
}

# Mean clock arrival at the registers that launch into a macro's data
# inputs, as the offsets check counts it
proc eco_reference {cell scene} {
  set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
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
      set arrival [eco_arrival $clock_pin $scene]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  if {[llength $arrivals] == 0} {
    error "eco_sram_hold: no register launches into [get_full_name $cell]"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

proc eco_offset {clock_pin scene} {
  set arrival [eco_arrival $clock_pin $scene]
  if {$arrival eq ""} {
    error "eco_sram_hold: [get_full_name $clock_pin] has no clock arrival in $scene"
  }
  return [expr {$arrival - [eco_reference [get_cells -of_objects $clock_pin] $scene]}]
}

# Slack of each of the pins in one scene, in ps
proc eco_pin_slacks {pins scene delay} {
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay $delay -to $pins -scenes $scene \
                 -group_path_count 100000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  return $slacks
}

# Every endpoint under a slack in one scene
proc eco_ends {scene delay limit} {
  set ends [dict create]
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -slack_max $limit \
                 -group_path_count 100000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  return $ends
}

proc eco_single {pins what} {
  if {[llength $pins] != 1} {
    error "eco_sram_hold: $what is not a single pin"
  }
  return $pins
}

# Hold buffers in a chain that ends at a pin, nearest the pin first. Each
# drives the next and nothing else.
proc eco_chain {pin} {
  set chain {}
  set load $pin
  while {1} {
    set net [get_nets -quiet -of_objects $load]
    if {[llength $net] != 1} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(eco_)?hold[0-9]+$} [get_full_name $cell]]} {
      break
    }
    lappend chain $cell
    set load [eco_single [get_pins -of_objects $cell -filter "direction == input"] "input of [get_full_name $cell]"]
  }
  return $chain
}

# Delay that each chain buffer adds on the worst path to the pin, with the
# wire that it drives
proc eco_stage_delays {pin chain scene delay} {
  set end [lindex [find_timing_paths -path_delay $delay -to $pin -scenes $scene -endpoint_path_count 1] 0]
  if {$end eq ""} {
    error "eco_sram_hold: no path to [get_full_name $pin] in $scene"
  }
  set arrivals [dict create]
  foreach point [get_property $end points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set delays {}
  set load [get_full_name $pin]
  foreach cell $chain {
    set input [get_full_name [get_pins -of_objects $cell -filter "direction == input"]]
    if {![dict exists $arrivals $input] || ![dict exists $arrivals $load]} {
      error "eco_sram_hold: the worst path to [get_full_name $pin] in $scene misses [get_full_name $cell]"
    }
    lappend delays [expr {[dict get $arrivals $load] - [dict get $arrivals $input]}]
    set load $input
  }
  return $delays
}

# FF to SS ratio of the delay through the tap's own cells (clock_tap_N and
# the stages and pin buffer named after it)
proc eco_tap_ratio {clock_pin} {
  set start ""
  set load $clock_pin
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    if {[llength $driver] != 1 || ![regexp {^clock_tap_[0-9]+} [get_full_name [get_cells -of_objects $driver]]]} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set load [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $load] == 0} {
      set load [eco_single [get_pins -of_objects $cell -filter "direction == input"] "input of [get_full_name $cell]"]
    }
    set start $load
  }
  if {$start eq ""} {
    return ""
  }
  set slow [expr {[eco_arrival $clock_pin $::tap_slow] - [eco_arrival $start $::tap_slow]}]
  set fast [expr {[eco_arrival $clock_pin $::tap_fast] - [eco_arrival $start $::tap_fast]}]
  if {$slow <= 0.0} {
    return ""
  }
  return [expr {$fast / $slow}]
}

# -----------------------------------------------------------------------------
# SRAMs whose tap the tap ECO would leave
# -----------------------------------------------------------------------------
set offsets {}
set handle [open $::env(ECO_OFFSETS)]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line] && ![string match pin,* $line]} {
    lappend offsets {*}[lrange [split $line ,] 0 1]
  }
}
close $handle

set plans {}
foreach {name offset} $offsets {
  set name   [string trim $name]
  set offset [string trim $offset]
  set clock_pin [eco_single [get_pins -quiet $name] $name]
  set sram      [get_cells -of_objects $clock_pin]
  set measured  [eco_offset $clock_pin $tap_slow]
  if {abs($measured - $offset) <= $window} {
    continue
  }
  set inputs   [get_pins -of_objects $sram -filter "direction == input && is_clock == 0"]
  set setup    [eco_pin_slacks $inputs $tap_slow max]
  set setup_in [tcl::mathfunc::min {*}[dict values $setup]]
  set shift    [expr {$measured - $offset}]
  if {$shift - $window <= $setup_in - $setup_floor} {
    continue
  }

  set measured_fast [eco_offset $clock_pin $tap_fast]
  set offset_ratio  [expr {$measured_fast / $measured}]
  set tap_ratio     [eco_tap_ratio $clock_pin]
  set ratio $offset_ratio
  set tap_text none
  if {$tap_ratio ne ""} {
    set ratio [expr {min($ratio, $tap_ratio)}]
    set tap_text [format %.2f $tap_ratio]
  }
  set ratio [expr {max(0.0, min(1.0, $ratio))}]
  set gain  [expr {$shift * $ratio}]
  puts [format "ECO sram %-40s planned %6.1f measured %6.1f (FF %6.1f) setup in %6.1f, refused by the tap ECO" \
          [get_full_name $clock_pin] $offset $measured $measured_fast $setup_in]
  puts [format "ECO sram %-40s move %5.1f ps at SS, %5.1f ps at FF (ratio %.2f of offsets %.2f, tap cells %s)" \
          [get_full_name $clock_pin] $shift $gain $ratio $offset_ratio $tap_text]

  # The read paths lose at FF what the inputs gain.
  set read_hold {}
  foreach scene $fast_scenes {
    set end [lindex [find_timing_paths -path_delay min -from $clock_pin -scenes $scene -group_path_count 1] 0]
    if {$end ne ""} {
      lappend read_hold [get_property $end slack]
    }
  }
  if {[llength $read_hold] > 0 && [tcl::mathfunc::min {*}$read_hold] - $gain < $hold_floor} {
    error [format "eco_sram_hold: the read paths of %s would keep %.1f ps of hold at FF after the move" \
             [get_full_name $sram] [expr {[tcl::mathfunc::min {*}$read_hold] - $gain}]]
  }

  # Buffers come off a chain in order of their delay at FF, the shortest
  # first, while the input keeps the floor at FF in every mode.
  set hold [dict create]
  foreach scene $fast_scenes {
    dict set hold $scene [eco_pin_slacks $inputs $scene min]
  }
  set removals {}
  set worst_hold ""
  set worst_setup ""
  set chained 0
  foreach pin $inputs {
    set pin_name [get_full_name $pin]
    set pin_hold {}
    foreach scene $fast_scenes {
      if {[dict exists $hold $scene $pin_name]} {
        lappend pin_hold $scene [dict get $hold $scene $pin_name]
      }
    }
    if {[llength $pin_hold] == 0 || ![dict exists $setup $pin_name]} {
      continue
    }
    set chain [eco_chain $pin]
    incr chained [llength $chain]
    set delays [dict create]
    set setup_delays {}
    if {[llength $chain] > 0} {
      foreach {scene slack} $pin_hold {
        dict set delays $scene [eco_stage_delays $pin $chain $scene min]
      }
      set setup_delays [eco_stage_delays $pin $chain $tap_slow max]
    }

    set order {}
    for {set index 0} {$index < [llength $chain]} {incr index} {
      set longest 0.0
      foreach {scene slack} $pin_hold {
        set longest [expr {max($longest, [lindex [dict get $delays $scene] $index])}]
      }
      lappend order [list $index $longest]
    }
    set lost [dict create]
    foreach {scene slack} $pin_hold {
      dict set lost $scene 0.0
    }
    set taken {}
    foreach entry [lsort -real -index 1 $order] {
      set index [lindex $entry 0]
      set fits 1
      foreach {scene slack} $pin_hold {
        set delay [lindex [dict get $delays $scene] $index]
        if {$slack + $gain - [dict get $lost $scene] - $delay < $hold_floor} {
          set fits 0
        }
      }
      if {!$fits} {
        continue
      }
      lappend taken $index
      foreach {scene slack} $pin_hold {
        dict set lost $scene [expr {[dict get $lost $scene] + [lindex [dict get $delays $scene] $index]}]
      }
    }
    foreach {scene slack} $pin_hold {
      set after [expr {$slack + $gain - [dict get $lost $scene]}]
      if {$worst_hold eq "" || $after < $worst_hold} {
        set worst_hold $after
      }
    }
    set setup_after [expr {[dict get $setup $pin_name] - $shift}]
    foreach index $taken {
      set setup_after [expr {$setup_after + [lindex $setup_delays $index]}]
      lappend removals [get_full_name [lindex $chain $index]]
    }
    if {$worst_setup eq "" || $setup_after < $worst_setup} {
      set worst_setup $setup_after
    }
  }
  if {$worst_setup eq ""} {
    error "eco_sram_hold: no timed input on [get_full_name $sram]"
  }
  if {$worst_setup < $setup_floor} {
    error [format "eco_sram_hold: with the hold buffers that %.0f ps of hold at FF allows taken off, an input of %s would keep %.1f ps of setup after the move" \
             $hold_floor [get_full_name $sram] $worst_setup]
  }
  puts [format "ECO sram %-40s %d of %d chain buffers off, expected after the move: hold %.1f ps at FF, setup %.1f ps at SS" \
          [get_full_name $clock_pin] [llength $removals] $chained $worst_hold $worst_setup]
  lappend plans [list $clock_pin $sram $shift $gain $removals]
}

if {[llength $plans] == 0} {
  puts "ECO no SRAM tap waits on its hold buffers, the layout is passed on unchanged"
  file delete $spef
  write_db $::env(ECO_OUTPUT)
  exit
}

# -----------------------------------------------------------------------------
# Slack before the change
# -----------------------------------------------------------------------------
# Hold endpoints within 10 ps of the floor are kept, so that one that falls
# under it from further up shows as new.
set setup_start [dict create]
foreach scene $slow_scenes {
  dict set setup_start $scene [eco_ends $scene max 100.0]
}
set hold_start [dict create]
foreach scene $fast_scenes {
  dict set hold_start $scene [eco_ends $scene min [expr {$hold_floor + 10.0}]]
}

set sram_inputs {}
foreach plan $plans {
  lassign $plan clock_pin sram
  foreach pin [get_pins -of_objects $sram -filter "direction == input && is_clock == 0"] {
    lappend sram_inputs [get_full_name $pin]
  }
}

# -----------------------------------------------------------------------------
# Buffers off
# -----------------------------------------------------------------------------
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers
global_route -start_incremental

# Changes are judged on estimated wires, as a change from the estimate
# before, and added to the extracted slack.
proc eco_sram_slacks {} {
  set slacks [dict create]
  foreach plan $::plans {
    lassign $plan clock_pin sram
    set inputs [get_pins -of_objects $sram -filter "direction == input && is_clock == 0"]
    foreach scene $::scenes {
      set delay [expr {$scene in $::fast_scenes ? "min" : "max"}]
      dict for {pin slack} [eco_pin_slacks $inputs $scene $delay] {
        dict set slacks $pin $scene $slack
      }
    }
  }
  return $slacks
}
set extracted [eco_sram_slacks]
estimate_parasitics -placement
set estimated [eco_sram_slacks]

# Each removed buffer's loads, whose nets are routed again
set names {}
set loads {}
set area 0.0
foreach plan $plans {
  lassign $plan clock_pin sram shift gain removals
  foreach name $removals {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_sram_hold: no instance $name"
    }
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [list [[$load getInst] getName] [[$load getMTerm] getName]]
          }
        }
      }
    }
    lappend names $name
  }
}

set kept_loads {}
foreach load $loads {
  if {[lindex $load 0] ni $names} {
    lappend kept_loads $load
  }
}
set loads $kept_loads

# remove_buffers with no instance strips every buffer of the design, the
# clock trees too, so the list is checked first.
set cells [get_cells $names]
if {[llength $names] == 0 || [llength $cells] != [llength $names]} {
  error "eco_sram_hold: [llength $names] buffers named, [llength $cells] found"
}
remove_buffers $cells
estimate_parasitics -placement
set changed [eco_sram_slacks]

proc eco_expected {pin scene gain} {
  set value [expr {[dict get $::extracted $pin $scene] + [dict get $::changed $pin $scene] \
                     - [dict get $::estimated $pin $scene]}]
  if {$scene in $::fast_scenes} {
    return [expr {$value + $gain}]
  }
  return $value
}

foreach plan $plans {
  lassign $plan clock_pin sram shift gain removals
  set worst_hold ""
  set worst_setup ""
  foreach pin [get_pins -of_objects $sram -filter "direction == input && is_clock == 0"] {
    set pin [get_full_name $pin]
    foreach scene $scenes {
      if {![dict exists $extracted $pin $scene] || ![dict exists $changed $pin $scene]} {
        continue
      }
      set value [eco_expected $pin $scene $gain]
      if {$scene in $fast_scenes && ($worst_hold eq "" || $value < $worst_hold)} {
        set worst_hold $value
      }
      if {$scene eq $tap_slow && ($worst_setup eq "" || $value - $shift < $worst_setup)} {
        set worst_setup [expr {$value - $shift}]
      }
    }
  }
  puts [format "ECO sram %-40s %d buffers off, on estimated wires after the move: hold %.1f ps at FF, setup %.1f ps at SS" \
          [get_full_name $clock_pin] [llength $removals] $worst_hold $worst_setup]
  if {$worst_hold < $hold_floor || $worst_setup < $setup_floor} {
    error [format "eco_sram_hold: %s would keep %.1f ps of hold at FF and %.1f ps of setup at SS" \
             [get_full_name $clock_pin] $worst_hold $worst_setup]
  }
}
puts [format "ECO %d hold buffers off, %.2f um2" [llength $names] $area]

# Only the cells that the joined nets drive are legalized, with every
# other cell locked.
set moving {}
foreach load $loads {
  set inst [$block findInst [lindex $load 0]]
  if {![[$inst getMaster] isBlock]} {
    lappend moving [$inst getName]
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $moving} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Each joined net loses its wires and is routed again. All other wires stay.
foreach load $loads {
  lassign $load name pin_name
  set net [[[$block findInst $name] findITerm $pin_name] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set drc_report $::env(ECO_DIR)/eco_sram_hold_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  error "eco_sram_hold: the router left violations, or wrote no report ($drc_report)"
}
if {[check_antennas] > 0} {
  error "eco_sram_hold: antenna violations after routing"
}

filler_placement [dict keys $fillers]
global_connect
check_placement

# -----------------------------------------------------------------------------
# Timing on the new wires
# -----------------------------------------------------------------------------
eco_extract
set final [eco_sram_slacks]

foreach plan $plans {
  lassign $plan clock_pin sram shift gain removals
  set worst_hold ""
  set worst_setup ""
  foreach pin [get_pins -of_objects $sram -filter "direction == input && is_clock == 0"] {
    set pin  [get_full_name $pin]
    set line "Input [format %-48s $pin]"
    foreach scene $scenes {
      if {![dict exists $extracted $pin $scene] || ![dict exists $final $pin $scene]} {
        continue
      }
      set before [dict get $extracted $pin $scene]
      set after  [dict get $final $pin $scene]
      if {$scene in $fast_scenes} {
        append line [format "  %s %6.1f > %6.1f" $scene $before $after]
        if {$worst_hold eq "" || $after + $gain < $worst_hold} {
          set worst_hold [expr {$after + $gain}]
        }
      } elseif {$scene eq $tap_slow} {
        append line [format "  setup %s %6.1f > %6.1f" $scene $before $after]
        if {$worst_setup eq "" || $after - $shift < $worst_setup} {
          set worst_setup [expr {$after - $shift}]
        }
      }
    }
    if {[string length $line] > 54} {
      puts $line
    }
  }
  puts [format "Hold  %-48s after the move of %.1f ps at SS: hold %.1f ps at FF (%.1f ps gained), setup %.1f ps at SS" \
          [get_full_name $clock_pin] $shift $worst_hold $gain $worst_setup]
  if {$worst_hold < $hold_floor} {
    error [format "eco_sram_hold: an input of %s would keep %.1f ps of hold at FF after the move" \
             [get_full_name $sram] $worst_hold]
  }
  if {$worst_setup < $setup_floor} {
    error [format "eco_sram_hold: an input of %s would keep %.1f ps of setup at SS after the move" \
             [get_full_name $sram] $worst_setup]
  }
}

# Every other hold endpoint at FF must stay above the floor, or where it lay
# under it already, lose nothing.
foreach scene $fast_scenes {
  set before_ends [dict get $hold_start $scene]
  set ends  [eco_ends $scene min $hold_floor]
  set worse 0
  dict for {pin after} $ends {
    if {$pin in $sram_inputs} {
      continue
    }
    if {![dict exists $before_ends $pin] || $after < [dict get $before_ends $pin] - 0.05} {
      incr worse
      set before [expr {[dict exists $before_ends $pin] ? [format %.2f [dict get $before_ends $pin]] : "over [expr {$hold_floor + 10.0}]"}]
      puts [format "Hold  %-12s %-66s %s > %7.2f ps" $scene $pin $before $after]
    }
  }
  puts [format "Hold  %-12s %d endpoints under %.0f ps, %d of them worse" $scene [dict size $ends] $hold_floor $worse]
  if {$worse > 0} {
    error "eco_sram_hold: $worse hold endpoints in $scene fell under $hold_floor ps"
  }
}

# The changed SRAM inputs gain setup. Every other endpoint may lose at most
# 1 ps to the reroute.
foreach scene $slow_scenes {
  set ends  [eco_ends $scene max 100.0]
  set worse 0
  dict for {pin before} [dict get $setup_start $scene] {
    if {![dict exists $ends $pin] || $pin in $sram_inputs} {
      continue
    }
    set after [dict get $ends $pin]
    if {$after < $before - 0.05} {
      incr worse
      puts [format "Setup %-12s %-66s %7.2f > %7.2f ps" $scene $pin $before $after]
    }
    if {$after < $before - 1.0} {
      error [format "eco_sram_hold: setup of %s in %s went from %.2f to %.2f ps" $pin $scene $before $after]
    }
  }
  puts [format "Setup %-12s %d endpoints under 100 ps, %d of them worse" $scene [dict size $ends] $worse]
}
file delete $spef

write_db $::env(ECO_OUTPUT)
