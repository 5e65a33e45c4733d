# -----------------------------------------------------------------------------
# eco_slew.tcl  Stronger drivers on nets over the slew limit of the routed top
# -----------------------------------------------------------------------------

# The flow's repair judges slew on wires estimated from the placement, and
# its final timing does not judge slew. On the routed top a scan enable net
# of 42 loads, the SE pins of 38 flops of banks 2 and 3 and four buffers,
# kept a BUFx2 as its driver and reached 352.3 ps at SS in sign-off, against
# the 320 ps of the cells' Liberty, and 357.8 ps on this session's
# extraction (run signoff-14, layout of run route-7).
#
# This session reads the routed layout at SS, extracts it and lists every
# pin whose slew exceeds the target, on every net, those that the mode holds
# constant too, as sign-off judges them (the layout tool computes no slew on
# a net under case analysis, so the ports that the mode holds are freed
# while slew is judged and held again for the setup check), a share of the pin's limit that leaves
# room for sign-off's own extraction. The driver of each such net is given
# the smallest larger cell of its family that brings the net's worst slew
# under the target on the same wires; the cell's own input then loads the
# net ahead of it, so the list is made again, up to four rounds. Only the
# resized cells move, and only their nets are routed again. The session
# stops if a net over the target has a driver of no listed family, if no
# cell of the family is strong enough, if the router leaves a violation,
# if any pin still exceeds its limit on the new wires, or if an endpoint
# that loses setup is left under 5 ps, the setup floor of the other ECO
# stages. The rerouted nets move their neighbours' wires too: on the layout
# of run route-9 an endpoint at 31.75 ps lost 1.12 ps so.

set kit $::env(KIT_DIR)
set_thread_count $::env(ECO_THREADS)
set share $::env(ECO_SLEW_SHARE)

# Families of drivers, weakest first
set families [list \
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24} \
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}]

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

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set spef $::env(ECO_DIR)/eco_slew.spef
proc eco_extract {} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $::spef
  read_spef $::spef
}
eco_extract

set block [ord::get_db_block]

# Ports that the mode holds, as PORT=VALUE
set held_ports {}
foreach pair $::env(ECO_SLEW_FREE) {
  if {![regexp {^([^=]+)=([01])$} $pair -> port value] || [llength [get_ports -quiet $port]] != 1} {
    error "eco_slew: ECO_SLEW_FREE item $pair is not PORT=0 or PORT=1 of a port of the design"
  }
  lappend held_ports $port $value
}
proc eco_free_ports {} {
  foreach {port value} $::held_ports {
    unset_case_analysis [get_ports $port]
  }
}
proc eco_hold_ports {} {
  foreach {port value} $::held_ports {
    set_case_analysis $value [get_ports $port]
  }
}

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------
# Setup slack of every endpoint under 100 ps
proc eco_setup_ends {} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 100.0 -group_path_count 100000 -endpoint_path_count 1] {
    dict set ends [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
  }
  return $ends
}

# Pins over their slew limit, as a dict of pin to slew and limit in ps. The
# report's lines are read one by one, and a line of the violator table that
# does not parse stops the session.
proc eco_slew_pins {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators -max_count 10000000 -no_line_splits -digits 4
  }
  set pins [dict create]
  set in_table 0
  foreach line [split $report "\n"] {
    if {[regexp {^-+$} [string trim $line]]} {
      set in_table 1
      continue
    }
    if {!$in_table || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^max slew} $line]} {
      set in_table 0
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} [string trim $line] -> pin limit slew slack]} {
      error "eco_slew: unparsed line of the slew report: $line"
    }
    dict set pins $pin [list $slew $limit]
  }
  return $pins
}

proc eco_net_of {pin} {
  set term [get_pins -quiet $pin]
  if {[llength $term] == 1} {
    set net [get_nets -quiet -of_objects $term]
  } elseif {[llength [get_ports -quiet $pin]] == 1} {
    set net [get_nets -quiet $pin]
  } else {
    error "eco_slew: pin $pin of the slew report is not in the design"
  }
  if {[llength $net] == 1} {
    return $net
  }
  # An output pin that drives nothing has no net to repair.
  if {[llength $term] == 1 && [get_property $term direction] eq "output"} {
    return ""
  }
  error "eco_slew: pin $pin of the slew report is on no net"
}

proc eco_driver_inst {net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco_slew: net $net_name is not in the layout"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco_slew: net $net_name has no driving cell"
}

# Worst slew in ps over the load pins of a net
proc eco_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# The cells of the driver's family stronger than its own, same flavour
proc eco_stronger {master} {
  if {![regexp {^([A-Z]+)(x[0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} $master -> family size suffix]} {
    return -code error "eco_slew: driver cell $master has no size in its name"
  }
  if {![dict exists $::families $family]} {
    return -code error "eco_slew: driver cell $master is of no family that this session sizes"
  }
  set sizes [dict get $::families $family]
  set index [lsearch -exact $sizes $family$size]
  if {$index < 0} {
    return -code error "eco_slew: driver cell $master is not in the size list of $family"
  }
  set stronger {}
  foreach name [lrange $sizes [expr {$index + 1}] end] {
    set cell [[ord::get_db] findMaster $name$suffix]
    if {$cell ne "NULL"} {
      lappend stronger $cell
    }
  }
  return $stronger
}

# -----------------------------------------------------------------------------
# Sizing
# -----------------------------------------------------------------------------
set setup_start [eco_setup_ends]
eco_free_ports
set limit_pins [eco_slew_pins]
puts [format "ECO %d pins over their slew limit before the ECO" [dict size $limit_pins]]

# The design's limit, which the timer takes where it is below a pin's own,
# is lowered to the share of the cells' 320 ps, so that the report lists the
# pins over the target; a limit of 10 ns gives each pin its own again.
set target [expr {$share * 320.0}]
set_max_transition $target [current_design]

set resized [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set pins [eco_slew_pins]
  if {[dict size $pins] == 0} {
    break
  }
  set nets [dict create]
  set objects [dict create]
  dict for {pin figures} $pins {
    set net [eco_net_of $pin]
    if {$net eq ""} {
      puts "ECO $pin drives no net and is left as it is"
      continue
    }
    dict lappend nets [get_full_name $net] [lindex $figures 0]
    dict set objects [get_full_name $net] $net
  }
  puts [format "ECO round %d: %d pins on %d nets over %.0f%% of their limit" \
          $round [dict size $pins] [dict size $nets] [expr {100.0 * $share}]]
  dict for {net_name slews} $nets {
    set inst   [eco_driver_inst $net_name]
    set old    [$inst getMaster]
    set net    [dict get $objects $net_name]
    set before [eco_net_slew $net]
    set chosen NULL
    foreach cell [eco_stronger [$old getName]] {
      $inst swapMaster $cell
      set slew [eco_net_slew $net]
      puts [format "Trial %-40s %-22s %8.1f ps" $net_name [$cell getName] $slew]
      if {$slew <= $target} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq "NULL"} {
      $inst swapMaster $old
      error [format "eco_slew: no cell of the family of %s brings net %s under %.1f ps" \
               [$old getName] $net_name $target]
    }
    dict set resized [$inst getName] $inst
    puts [format "ECO %-40s %s > %s (%s), %.1f > %.1f ps" $net_name [$old getName] [$chosen getName] \
            [$inst getName] $before [eco_net_slew $net]]
  }
}
if {[dict size [eco_slew_pins]] > 0} {
  error "eco_slew: pins over the target remain after four rounds"
}

if {[dict size $resized] == 0} {
  puts "ECO no pin exceeds the target, the layout is passed on unchanged"
  file delete $spef
  write_db $::env(ECO_OUTPUT)
  exit
}

# -----------------------------------------------------------------------------
# Placement and routing
# -----------------------------------------------------------------------------
# Only the resized cells move: every other cell is locked while they are
# legalized. Every net of a resized cell is routed again; all other wires
# stay.
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers
global_route -start_incremental

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

dict for {name inst} $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

set drc_report $::env(ECO_DIR)/eco_slew_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  error "eco_slew: the router left violations, or wrote no report ($drc_report)"
}
if {[check_antennas] > 0} {
  error "eco_slew: antenna violations after routing"
}

filler_placement [dict keys $fillers]
global_connect
check_placement

# -----------------------------------------------------------------------------
# Checks on the new wires
# -----------------------------------------------------------------------------
eco_extract
set over_target [eco_slew_pins]
dict for {pin figures} $over_target {
  puts [format "Slew %-60s %8.1f ps over the target" $pin [lindex $figures 0]]
}
set_max_transition 10000.0 [current_design]
set over_limit [eco_slew_pins]
dict for {pin figures} $over_limit {
  puts [format "Slew %-60s %8.1f ps against %.1f ps" $pin {*}$figures]
}
if {[dict size $over_limit] > 0} {
  error "eco_slew: [dict size $over_limit] pins exceed their slew limit after the ECO"
}
puts [format "Slew %d pins over the target, 0 over their limit, %d cells resized" \
        [dict size $over_target] [dict size $resized]]

eco_hold_ports
set ends [eco_setup_ends]
set worse 0
dict for {pin before} $setup_start {
  if {![dict exists $ends $pin]} {
    continue
  }
  set after [dict get $ends $pin]
  if {$after < $before - 0.05} {
    incr worse
    puts [format "Setup %-66s %8.2f > %8.2f ps" $pin $before $after]
  }
  if {$after < $before - 0.05 && $after < 5.0} {
    error [format "eco_slew: setup of %s went from %.2f to %.2f ps, under the floor of 5 ps" $pin $before $after]
  }
}
puts [format "Setup %d endpoints under 100 ps, %d of them worse" [dict size $ends] $worse]
file delete $spef

write_db $::env(ECO_OUTPUT)
