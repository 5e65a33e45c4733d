# -----------------------------------------------------------------------------
# eco_scan_out.tcl  Repeaters from the partitions' scan outputs to the top's
# -----------------------------------------------------------------------------

# Each top scan output is driven by a partition's scan output pin through a
# chain of top buffers. The flow times the functional mode by the
# partitions' views, whose clock arrival is that of the top's registers
# alone; flat timing counts the partitions' registers as well, and there the
# mean clock arrival of xclk, from which the scan outputs' budget counts,
# comes about 50 ps earlier (run signoff-8: scan_out[3] +39.7 ps by the views
# and -10.1 ps flat, scan_out[11] +75.9 and +26.4, scan_out[1] +87.1 and
# +37.3). The flow's repair left such chains with repeaters about 20 um
# apart, each adding some 21 ps at SS.
#
# This session times the functional mode at SS by the views, with the
# constraints read after the parasitics. Each way of timing takes its
# reference register for the mean arrival from a different set of registers
# and corners: on the layout of run signoff-8 this session read the scan
# outputs 21 ps worse than flat timing and 71 ps worse than sign-off
# (scan_out[3] -31.5, -10.1 and +39.7 ps). Every scan output under 0 ps here,
# so under about 21 ps flat, loses the buffers between the partition's pin
# and the port buffer, and gets the chain of repeaters that times best on
# estimated wires. The port buffer stays. The session stops if a repaired
# port ends worse than it began, or if any other endpoint loses more than
# 1 ps.

set kit $::env(KIT_DIR)
set_thread_count $::env(ECO_THREADS)
set margin 0.0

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

set spef $::env(ECO_DIR)/eco_scan_out.spef
proc eco_extract {} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $::spef
  read_spef $::spef
}
eco_extract

# The port budgets take their reference register on the extracted wires.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Slack queries
# -----------------------------------------------------------------------------
proc eco_port_slack {port} {
  set paths [find_timing_paths -path_delay max -to [get_ports $port] -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "eco_scan_out: no path is timed to $port"
  }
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

# -----------------------------------------------------------------------------
# Chains to repair
# -----------------------------------------------------------------------------
set setup_start [eco_setup_ends]
set ports [lsort -dictionary [lmap port [get_ports {scan_out[*]}] {get_full_name $port}]]
if {[llength $ports] == 0} {
  error "eco_scan_out: the layout has no scan output"
}

set hops {}
foreach port $ports {
  set slack [eco_port_slack $port]
  if {$slack >= $margin} {
    puts [format "ECO %-12s %8.2f ps, kept" $port $slack]
    continue
  }
  set path [lindex [find_timing_paths -path_delay max -to [get_ports $port] -endpoint_path_count 1] 0]

  # The pins run from the clock source: the data path begins at the
  # partition's output pin, the first pin of a block after the clock.
  set source ""
  set cells {}
  foreach path_pin [lreverse [[$path path] pins]] {
    set name [get_full_name $path_pin]
    set inst [$block findInst [get_full_name [$path_pin instance]]]
    if {[get_full_name [$path_pin instance]] eq "" || $inst eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      if {[get_property $path_pin direction] eq "output"} {
        set source $name
      }
      continue
    }
    if {$source ne "" && [$inst getName] ni $cells} {
      lappend cells [$inst getName]
    }
  }
  if {$source eq ""} {
    error "eco_scan_out: $port is not driven from a partition's pin"
  }

  # The last cell drives the port and stays. The others come off if each is
  # a buffer whose output drives only the next cell.
  set port_buffer [lindex $cells end]
  set bterm [$block findBTerm $port]
  if {[llength $cells] < 2 || [[[$block findInst $port_buffer] findITerm Y] getNet] ne [$bterm getNet]} {
    error "eco_scan_out: $port has no port buffer with buffers ahead of it ($cells)"
  }
  set buffers [lrange $cells 0 end-1]
  foreach name $buffers {
    set inst [$block findInst $name]
    set net  [[$inst findITerm Y] getNet]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch] ||
        [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      error "eco_scan_out: $name on the path to $port is not a buffer with one load"
    }
  }
  puts [format "ECO %-12s %8.2f ps from %s, %d buffers ahead of port buffer %s" \
          $port $slack $source [llength $buffers] $port_buffer]
  lappend hops [list $port $source $port_buffer $buffers $slack]
}

if {[llength $hops] == 0} {
  puts "ECO no scan output lies under $margin ps, the layout is passed on unchanged"
  file delete $spef
  write_db $::env(ECO_OUTPUT)
  exit
}

# -----------------------------------------------------------------------------
# Repeater chains
# -----------------------------------------------------------------------------
# A chain runs from the partition's pin to the port buffer, up or down first
# and then across, or across first, with its repeaters evenly spaced. No
# cell may stand on a partition or an SRAM, so a repeater whose place falls
# on one goes forward along the route to where the route leaves it. The
# partition's pin lies just inside its outline, so where the route crosses
# the partition first, the first repeater stands on its far side and the
# partition's own output buffer drives the wire across it.
set trial_cells   {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set trial_spacing {40 60 80 100 130 200}
# A narrower choice, for showing that the stops work
if {[info exists ::env(ECO_SCAN_OUT_TRIALS)]} {
  lassign $::env(ECO_SCAN_OUT_TRIALS) trial_cells trial_spacing
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                              [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

proc eco_on_macro {point} {
  lassign $point x y
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc eco_pin_location {name} {
  set inst [$::block findInst [get_full_name [[get_pins $name] instance]]]
  set pin  [file tail $name]
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  if {!$found} {
    error "eco_scan_out: $name has no shape"
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The point at a distance along the route; order is vertical or horizontal,
# the leg that comes first.
proc eco_point {from to distance order} {
  lassign $from x0 y0
  lassign $to x1 y1
  if {$order eq "vertical"} {
    set first [expr {abs($y1 - $y0)}]
    if {$distance <= $first} {
      return [list $x0 [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]]
    }
    set run [expr {$distance - $first}]
    return [list [expr {$x0 + ($x1 > $x0 ? $run : -$run)}] $y1]
  }
  set first [expr {abs($x1 - $x0)}]
  if {$distance <= $first} {
    return [list [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}] $y0]
  }
  set run [expr {$distance - $first}]
  return [list $x1 [expr {$y0 + ($y1 > $y0 ? $run : -$run)}]]
}

# Lays the chain back from the port buffer to the pin and returns its cells.
proc eco_chain {source port_buffer cell step order} {
  set from [eco_pin_location $source]
  set to   [eco_pin_location $port_buffer/A]
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set count  [expr {max(1, int(ceil($length / $step)))}]
  set chain {}
  set loads [get_pins $port_buffer/A]
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set distance [expr {$length * $index / double($count)}]
    set point [eco_point $from $to $distance $order]
    while {[eco_on_macro $point] && $distance < $length} {
      set distance [expr {min($length, $distance + 0.5)}]
      set point [eco_point $from $to $distance $order]
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $point \
                  -buffer_name eco_scan_out -net_name eco_scan_out_net]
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
  lassign $hop port source port_buffer buffers
  remove_buffers [get_cells $buffers]
  estimate_parasitics -placement
  set base [eco_port_slack $port]
  puts [format "Trial %-12s without repeaters %8.2f ps" $port $base]

  # The bare wire from the partition's pin to the port buffer is a candidate
  # too, since a short or fast hop times best without repeaters.
  set best [list $base none 0 none]
  foreach order {vertical horizontal} {
    foreach cell $trial_cells {
      foreach step $trial_spacing {
        set chain [eco_chain $source $port_buffer $cell $step $order]
        estimate_parasitics -placement
        set slack [eco_port_slack $port]
        puts [format "Trial %-12s %-10s %-20s %4d um %3d cells %8.2f ps" $port $order $cell $step [llength $chain] $slack]
        if {$slack > [lindex $best 0]} {
          set best [list $slack $cell $step $order]
        }
        remove_buffers [get_cells $chain]
      }
    }
  }
  lassign $best slack cell step order
  if {$cell eq "none"} {
    puts [format "ECO %s: no repeaters, %.2f ps on estimated wires" $port $slack]
    continue
  }
  set chain [eco_chain $source $port_buffer $cell $step $order]
  lappend added {*}$chain
  puts [format "ECO %s: %d %s every %d um, %s leg first, %.2f ps on estimated wires" \
          $port [llength $chain] $cell $step $order $slack]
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
# A hop left without repeaters keeps only the net into its port buffer.
set rewired $added
foreach hop $hops {
  lappend rewired [lindex $hop 2]
}
foreach name $rewired {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

set drc_report $::env(ECO_DIR)/eco_scan_out_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  error "eco_scan_out: the router left violations, or wrote no report ($drc_report)"
}
if {[check_antennas] > 0} {
  error "eco_scan_out: antenna violations after routing"
}

filler_placement [dict keys $fillers]
global_connect
check_placement

# -----------------------------------------------------------------------------
# Timing on the new wires
# -----------------------------------------------------------------------------
eco_extract
set ends [eco_setup_ends]
foreach hop $hops {
  lassign $hop port source port_buffer buffers before
  set slack [eco_port_slack $port]
  puts [format "Setup %-66s %8.2f > %8.2f ps" $port $before $slack]
  if {$slack < $before} {
    error [format "eco_scan_out: %s went from %.2f to %.2f ps" $port $before $slack]
  }
}
set worse 0
dict for {pin before} $setup_start {
  if {![dict exists $ends $pin] || [lsearch -index 0 $hops $pin] >= 0} {
    continue
  }
  set after [dict get $ends $pin]
  if {$after < $before - 0.05} {
    incr worse
    puts [format "Setup %-66s %8.2f > %8.2f ps" $pin $before $after]
  }
  if {$after < $before - 1.0} {
    error [format "eco_scan_out: setup of %s went from %.2f to %.2f ps" $pin $before $after]
  }
}
puts [format "Setup %d endpoints under 100 ps, %d of them worse" [dict size $ends] $worse]
file delete $spef

write_db $::env(ECO_OUTPUT)
