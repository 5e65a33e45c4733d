# -----------------------------------------------------------------------------
# eco_shift.tcl  Repeaters on long hops of the routed top
# -----------------------------------------------------------------------------

# The functional constraints never time a scan hop between asynchronous
# trees, so the flow buffers such a hop for slew alone. This session times
# one mode at SS as sign-off does, takes the buffers off every hop that
# misses setup and lays a chain of strong repeaters along it instead. In
# shift mode these are the scan hops. In the functional mode the flow's
# repair buffers a long net for its length, with a strong buffer every
# 25 um, and such a net into a clock gate 140 um from its bank's logic
# missed setup by 9.5 ps.

set kit $::env(KIT_DIR)
set_thread_count $::env(ECO_THREADS)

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

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set spef $::env(ECO_DIR)/eco_shift.spef
proc eco_extract {} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $::spef
  read_spef $::spef
}
eco_extract

# -----------------------------------------------------------------------------
# Slack queries
# -----------------------------------------------------------------------------
proc eco_slack {pin} {
  set paths [find_timing_paths -path_delay max -to [get_pins $pin] -endpoint_path_count 1]
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Setup slack of every endpoint under 100 ps
proc eco_setup_ends {} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 100.0 -group_path_count 100000 -endpoint_path_count 1] {
    dict set ends [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
  }
  return $ends
}

proc eco_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco_shift: net [$net getName] has no driving cell"
}

proc eco_location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# -----------------------------------------------------------------------------
# Hops to repair
# -----------------------------------------------------------------------------
# This session reads such a hop about 60 ps worse than sign-off, which
# extracts the final database on its own, so every endpoint that misses here
# is taken.
set block [ord::get_db_block]
set setup_start [eco_setup_ends]

set hops {}
dict for {pin slack} $setup_start {
  if {$slack >= 0.0} {
    continue
  }
  # In the functional mode the scan outputs are the scan-out ECO's, and
  # this session's port budgets count from another reference register than
  # sign-off's, so paths from or to ports are only reported there.
  if {[llength [get_pins -quiet $pin]] == 0} {
    if {[info exists ::env(ECO_PORTS_REPORTED)] && $::env(ECO_PORTS_REPORTED)} {
      puts [format "ECO port %s: %.2f ps, left to sign-off's timing" $pin $slack]
      continue
    }
    error "eco_shift: port $pin misses setup, and only hops between cells are repaired here"
  }
  set path  [lindex [find_timing_paths -path_delay max -to [get_pins $pin] -endpoint_path_count 1] 0]
  set start [get_full_name [[$path startpoint] pin]]
  if {[llength [get_ports -quiet $start]] > 0 &&
      [info exists ::env(ECO_PORTS_REPORTED)] && $::env(ECO_PORTS_REPORTED)} {
    puts [format "ECO port %s to %s: %.2f ps, left to sign-off's timing" $start $pin $slack]
    continue
  }

  # Buffers of the data path that drive nothing else. The pins run from the
  # clock source, so those ahead of the startpoint belong to its clock.
  set data_buffers {}
  set kept {}
  set past_start 0
  foreach path_pin [lreverse [[$path path] pins]] {
    if {[get_full_name $path_pin] eq $start} {
      set past_start 1
      continue
    }
    set inst [$block findInst [get_full_name [$path_pin instance]]]
    if {!$past_start || $inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst getName] in $data_buffers || [$inst getName] in $kept} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {[$inst isDoNotTouch] || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      lappend kept [$inst getName]
    } else {
      lappend data_buffers [$inst getName]
    }
  }
  puts [format "ECO %s to %s: %.2f ps, %d buffers, %d with other loads kept %s" \
          $start $pin $slack [llength $data_buffers] [llength $kept] $kept]
  if {[llength $data_buffers] == 0} {
    error "eco_shift: $pin misses setup and its path holds no buffer to take off"
  }
  # The chain starts at the cell that drives the first buffer taken off,
  # which on a scan hop is the startpoint itself.
  set first [$block findInst [lindex $data_buffers 0]]
  set source [[eco_driver_of [[$first findITerm A] getNet]] getInst]
  lappend hops [list $start $pin $data_buffers [$source getName]]
}

if {[llength $hops] == 0} {
  puts "ECO no endpoint between cells misses setup, the layout is passed on unchanged"
  file delete $spef
  write_db $::env(ECO_OUTPUT)
  exit
}

# -----------------------------------------------------------------------------
# Repeater chains
# -----------------------------------------------------------------------------
# Each chain runs from its source cell along the west or east column of the
# hop to the endpoint's row and then along that row, which for the west-end
# lockup latches is the centre channel of the spine. The first repeater sits
# at the source, because a lockup latch is an x1 cell and must not drive
# the long wire itself. Cell and spacing are chosen per hop on estimated
# wires.
set cells   {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set spacing {60 80 100 130}

proc eco_point {from to distance} {
  lassign $from x0 y0
  lassign $to x1 y1
  set rise [expr {abs($y1 - $y0)}]
  if {$distance <= $rise} {
    return [list $x0 [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]]
  }
  set run [expr {$distance - $rise}]
  return [list [expr {$x0 + ($x1 > $x0 ? $run : -$run)}] $y1]
}

# Lays the chain from the endpoint back to the startpoint and returns its
# cells.
proc eco_chain {source end cell step} {
  set from [eco_location [$::block findInst $source]]
  set to   [eco_location [$::block findInst [get_full_name [[get_pins $end] instance]]]]
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set count  [expr {max(1, int(ceil($length / $step)))}]
  set chain {}
  set loads [get_pins $end]
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set point  [eco_point $from $to [expr {$length * $index / double($count)}]]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $point \
                  -buffer_name eco_shift -net_name eco_shift_net]
    set loads [get_pins [get_full_name $buffer]/A]
    set chain [linsert $chain 0 [get_full_name $buffer]]
  }
  return $chain
}

set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers
global_route -start_incremental

set added {}
foreach hop $hops {
  lassign $hop start end buffers source
  remove_buffers [get_cells $buffers]
  estimate_parasitics -placement

  set best {}
  foreach cell $cells {
    foreach step $spacing {
      set chain [eco_chain $source $end $cell $step]
      estimate_parasitics -placement
      set slack [eco_slack $end]
      puts [format "Trial %-66s %-20s %4d um %3d cells %8.2f ps" $end $cell $step [llength $chain] $slack]
      if {$best eq "" || $slack > [lindex $best 0]} {
        set best [list $slack $cell $step]
      }
      remove_buffers [get_cells $chain]
    }
  }
  lassign $best slack cell step
  set chain [eco_chain $source $end $cell $step]
  lappend added {*}$chain
  puts [format "ECO %s: %d %s every %d um, %.2f ps on estimated wires" $end [llength $chain] $cell $step $slack]
}
estimate_parasitics -placement

# Only the new cells move: every other cell is locked while they are legalized.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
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
# Every net of a new cell loses what is left of the old wires and is routed
# again. All other wires stay.
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

set drc_report $::env(ECO_DIR)/eco_shift_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  error "eco_shift: the router left violations, or wrote no report ($drc_report)"
}
if {[check_antennas] > 0} {
  error "eco_shift: antenna violations after routing"
}

filler_placement [dict keys $fillers]
global_connect
check_placement

# -----------------------------------------------------------------------------
# Timing on the new wires
# -----------------------------------------------------------------------------
# Every repaired hop must meet setup here, and no other endpoint may lose
# more than 1 ps to the reroute.
eco_extract
set ends [eco_setup_ends]
foreach hop $hops {
  lassign $hop start end buffers source
  set slack [eco_slack $end]
  puts [format "Setup %-66s %8.2f > %8.2f ps" $end [dict get $setup_start $end] $slack]
  if {$slack < 0.0} {
    error [format "eco_shift: %s still misses setup by %.2f ps" $end [expr {-$slack}]]
  }
}
set worse 0
dict for {pin before} $setup_start {
  if {![dict exists $ends $pin] || [lsearch -index 1 $hops $pin] >= 0} {
    continue
  }
  set after [dict get $ends $pin]
  if {$after < $before - 0.05} {
    incr worse
    puts [format "Setup %-66s %8.2f > %8.2f ps" $pin $before $after]
  }
  if {$after < $before - 1.0} {
    error [format "eco_shift: setup of %s went from %.2f to %.2f ps" $pin $before $after]
  }
}
puts [format "Setup %d endpoints under 100 ps, %d of them worse" [dict size $ends] $worse]
file delete $spef

write_db $::env(ECO_OUTPUT)
