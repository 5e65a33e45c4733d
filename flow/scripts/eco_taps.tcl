# -----------------------------------------------------------------------------
# eco_taps.tcl  SRAM clock taps set again on the routed top
# -----------------------------------------------------------------------------

# The flow sets each SRAM clock tap to its scheduled offset on the global
# routes (clock_taps.tcl), which predict the routed arrival to within about
# 10 ps; on the layout of run signoff-8 two taps came out 16 and 17 ps late
# once routed (g_bank[1] -12.6 ps and g_bin[5].u_bank1 -13.9 ps against
# -30 ps). This session times the functional mode at SS by the partitions'
# views, on the extracted wires, and measures each tap as the offsets check
# does: the SRAM pin's arrival less the mean arrival of the registers that
# launch into the SRAM's data inputs. Every tap more than ECO_TAP_WINDOW ps
# from its planned offset gets the number of delay stages ahead of its gate
# and the size of its pin buffer whose arrival lies nearest the plan.
#
# An earlier SRAM clock takes setup time from the paths into the SRAM, so a
# tap moves no earlier than leaves ECO_TAP_SETUP_FLOOR ps of setup at its
# data pins, and a tap that could not then come within the window stays as
# it is. Each choice is judged on estimated wires, as a change from the
# same tap's estimate before, and added to its extracted arrival. The
# changed cells are placed and routed again, and the session stops if a
# changed tap ends further from its plan than it began, if the setup at its
# data pins falls under the floor, or if any other endpoint loses more than
# 1 ps of setup.

set kit $::env(KIT_DIR)
set_thread_count $::env(ECO_THREADS)
set window      $::env(ECO_TAP_WINDOW)
set setup_floor $::env(ECO_TAP_SETUP_FLOOR)

# -----------------------------------------------------------------------------
# Libraries, layout and mode
# -----------------------------------------------------------------------------
foreach flavour {RVT LVT} {
  foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
source $kit/setRC.tcl

# The layer ranges of the flow's global route, which a new session lacks
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

set spef $::env(ECO_DIR)/eco_taps.spef
proc eco_extract {} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $::spef
  read_spef $::spef
}
eco_extract

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Tree and slack queries
# -----------------------------------------------------------------------------
proc tap_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1.0e20} {
    error "eco_taps: $pin_name has no clock arrival"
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
      set arrival [get_property $clock_pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1.0e20} {
        lappend arrivals $arrival
      }
    }
  }
  if {[llength $arrivals] == 0} {
    error "eco_taps: no register launches into $inst_name"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# Worst setup slack at a macro's data inputs
proc tap_setup_in {inst_name} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input && is_clock == 0"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1.0e20} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "eco_taps: no timed data input on $inst_name"
  }
  return $worst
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
    dict set offsets [string map {"\\" ""} [string trim [lindex $fields 0]]] [string trim [lindex $fields 1]]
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

# Setup slack of every endpoint under 100 ps
proc eco_setup_ends {} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 100.0 -group_path_count 100000 -endpoint_path_count 1] {
    dict set ends [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
  }
  return $ends
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# Each tap gate (clock_tap_N) drives a buffer (clock_tap_N_driver) at the
# SRAM pin.
set offsets [tap_offsets $::env(ECO_OFFSETS)]
set sizes {}
foreach name $::env(ECO_TAP_DRIVERS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "eco_taps: no cell $name"
  }
  lappend sizes $master
}

set setup_start [eco_setup_ends]
set taps {}
set count 0
foreach gate [$block getInsts] {
  if {![regexp {^clock_tap_[0-9]+$} [$gate getName]]} {
    continue
  }
  set pin_driver [$block findInst [$gate getName]_driver]
  if {$pin_driver eq "NULL"} {
    continue
  }
  foreach iterm [[[tap_output $pin_driver] getNet] getITerms] {
    if {!([$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock])} {
      continue
    }
    # The database's name, with escapes, serves the timer's queries.
    set sram [[$iterm getInst] getName]
    set qpin "$sram/[[$iterm getMTerm] getName]"
    set pin  [string map {"\\" ""} $qpin]
    if {![dict exists $offsets $pin]} {
      error "eco_taps: $pin has no planned offset"
    }
    incr count
    set offset    [dict get $offsets $pin]
    set reference [tap_reference $sram]
    set arrival   [tap_arrival $qpin]
    set measured  [expr {$arrival - $reference}]
    set setup_in  [tap_setup_in $sram]
    set error     [expr {$measured - $offset}]
    if {abs($error) <= $window} {
      continue
    }
    # An earlier clock takes setup from the paths into the SRAM: a tap that
    # can't come within the window and keep the floor is left as it is.
    set aim [expr {$reference + $offset}]
    set earliest [expr {$arrival - ($setup_in - $setup_floor)}]
    if {$aim + $window < $earliest} {
      puts [format "ECO tap %-40s planned %6.1f measured %6.1f setup in %6.1f, kept: within %.0f ps of the plan it would keep under %.0f ps of setup" \
              $pin $offset $measured $setup_in $window $setup_floor]
      continue
    }
    set aim [expr {max($aim, $earliest)}]
    puts [format "ECO tap %-40s planned %6.1f measured %6.1f setup in %6.1f, aimed at %6.1f" \
            $pin $offset $measured $setup_in [expr {$aim - $reference}]]
    lappend taps [list $gate $pin_driver $qpin $pin $sram $reference $offset $arrival $aim $setup_in]
  }
}
if {$count == 0} {
  error "eco_taps: no SRAM clock tap found"
}
if {[llength $taps] == 0} {
  puts "ECO every tap of $count lies within $window ps of its plan, the layout is passed on unchanged"
  file delete $spef
  write_db $::env(ECO_OUTPUT)
  exit
}

# -----------------------------------------------------------------------------
# Choices on estimated wires
# -----------------------------------------------------------------------------
# A choice removes up to two of the stages ahead of the gate, adds one, or
# keeps them, and takes one of the pin buffer sizes. Stages come off by
# joining the gate to the net ahead of them; for a trial the removed stages
# stay in place, unloaded.
set delay_master [$db findMaster $::env(ECO_TAP_DELAY)]

proc tap_join {gate net} {
  set input [$gate findITerm CLK]
  $input disconnect
  $input connect $net
}

proc tap_add_stage {gate name} {
  set input [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  set buffer [odb::dbInst_create $::block $::delay_master $name]
  set net    [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [tap_input $buffer] connect [$input getNet]
  [tap_output $buffer] connect $net
  $input disconnect
  $input connect $net
  return $buffer
}

proc tap_remove_stage {gate name} {
  set buffer [$::block findInst $name]
  set net [[tap_output $buffer] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

set changed {}
foreach tap $taps {
  lassign $tap gate pin_driver qpin pin sram reference offset arrival aim
  set stages [tap_stages $gate]
  set clock_net [[$gate findITerm CLK] getNet]
  set master [$pin_driver getMaster]

  estimate_parasitics -placement
  set base [tap_arrival $qpin]
  set best {}
  foreach delta {-2 -1 0 1} {
    if {$delta < 0 && -$delta > [llength $stages]} {
      continue
    }
    set added ""
    if {$delta < 0} {
      tap_join $gate [[tap_input [lindex $stages [expr {-$delta - 1}]]] getNet]
    } elseif {$delta > 0} {
      set added [tap_add_stage $gate [$gate getName]_trial]
    }
    foreach size $sizes {
      $pin_driver swapMaster $size
      estimate_parasitics -placement
      set predicted [expr {$arrival + [tap_arrival $qpin] - $base}]
      puts [format "Trial %-40s stages %+d %-20s arrival %7.1f aim %7.1f" $pin $delta [$size getName] $predicted $aim]
      if {$best eq "" || abs($predicted - $aim) < abs([lindex $best 0] - $aim)} {
        set best [list $predicted $delta $size]
      }
    }
    $pin_driver swapMaster $master
    if {$added ne ""} {
      tap_join $gate [[tap_input $added] getNet]
      tap_remove_stage $gate [$added getName]
    }
    tap_join $gate $clock_net
  }

  lassign $best predicted delta size
  # The chosen change, for good
  set touched [list $gate $pin_driver]
  if {$delta < 0} {
    tap_join $gate [[tap_input [lindex $stages [expr {-$delta - 1}]]] getNet]
    foreach stage [lrange $stages 0 [expr {-$delta - 1}]] {
      tap_remove_stage $gate [$stage getName]
    }
  } elseif {$delta > 0} {
    lappend touched [tap_add_stage $gate [$gate getName]_late_eco_0]
  }
  $pin_driver swapMaster $size
  lappend changed {*}$touched
  puts [format "ECO tap %-40s stages %+d, pin buffer %s, arrival %.1f predicted against %.1f aimed" \
          $pin $delta [$size getName] $predicted $aim]
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Placement and routing
# -----------------------------------------------------------------------------
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers
global_route -start_incremental

# Only the changed cells move: every other cell is locked while they are
# legalized.
set moving [lmap inst $changed {$inst getName}]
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

# Every net of a changed cell loses its wires and is routed again.
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

set drc_report $::env(ECO_DIR)/eco_taps_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  error "eco_taps: the router left violations, or wrote no report ($drc_report)"
}
if {[check_antennas] > 0} {
  error "eco_taps: antenna violations after routing"
}

filler_placement [dict keys $fillers]
global_connect
check_placement

# -----------------------------------------------------------------------------
# Taps and timing on the new wires
# -----------------------------------------------------------------------------
eco_extract
set sram_pins {}
foreach tap $taps {
  lassign $tap gate pin_driver qpin pin sram reference offset arrival aim setup_before
  set reference_after [tap_reference $sram]
  set before   [expr {$arrival - $reference}]
  set after    [expr {[tap_arrival $qpin] - $reference_after}]
  set setup_in [tap_setup_in $sram]
  puts [format "Tap %-40s planned %6.1f measured %6.1f > %6.1f, setup in %6.1f > %6.1f ps" \
          $pin $offset $before $after $setup_before $setup_in]
  if {abs($after - $offset) > abs($before - $offset)} {
    error [format "eco_taps: %s went from %.1f to %.1f ps against %.1f planned" $pin $before $after $offset]
  }
  if {$setup_in < $setup_floor} {
    error [format "eco_taps: setup at the data pins of %s fell to %.1f ps" [file dirname $pin] $setup_in]
  }
  lappend sram_pins [file dirname $pin]
}

# Endpoints at a moved SRAM, and the registers that it launches into, move
# with its clock; every other endpoint under 20 ps may lose at most 1 ps.
set ends [eco_setup_ends]
set worse 0
dict for {pin before} $setup_start {
  if {![dict exists $ends $pin] || [file dirname $pin] in $sram_pins} {
    continue
  }
  set after [dict get $ends $pin]
  if {$after < $before - 0.05} {
    incr worse
    puts [format "Setup %-66s %8.2f > %8.2f ps" $pin $before $after]
  }
  if {$after < $before - 1.0 && $after < 20.0} {
    set path [lindex [find_timing_paths -path_delay max -to [get_pins $pin] -endpoint_path_count 1] 0]
    set start [get_full_name [[$path startpoint] instance]]
    if {$start ni $sram_pins} {
      error [format "eco_taps: setup of %s went from %.2f to %.2f ps" $pin $before $after]
    }
  }
}
puts [format "Setup %d endpoints under 100 ps, %d of them worse" [dict size $ends] $worse]
file delete $spef

write_db $::env(ECO_OUTPUT)
