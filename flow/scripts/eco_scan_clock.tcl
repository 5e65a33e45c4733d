# -----------------------------------------------------------------------------
# eco_scan_clock.tcl  scan_clk feed to the west-end clock roots
# -----------------------------------------------------------------------------

# In shift mode scan_clk drives the xclk, fclk and aclk roots, and port
# budgets count from the mean arrival of all its registers, most of which
# lie on the xclk tree. The functional constraints hold scan_clk constant,
# so the flow buffers its feed for slew alone: a string of small buffers
# that brings scan_clk to the west-end fclk and aclk roots about 0.5 ns
# after the xclk root, and their port registers 300 ps past the mean. This
# session times shift mode at SS as sign-off does, lays a repeater chain
# from the scan_clk pin to each west-end root instead, and adds delay stages
# at each root until its port registers come to the mean.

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

set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set spef $::env(ECO_DIR)/eco_scan_clock.spef
proc eco_extract {} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $::spef
  read_spef $::spef
}

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------
proc eco_mid {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc eco_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc eco_location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Registers that port paths reach, by name
proc eco_port_registers {} {
  set found [dict create]
  foreach port [all_inputs] {
    if {[regexp {clk|rst|test_mode|scan_en} [get_full_name $port]]} {
      continue
    }
    foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
      dict set found [get_full_name $cell] 1
    }
  }
  foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
      dict set found [get_full_name $cell] 1
    }
  }
  return $found
}

# The root that clocks a register, from its clock path: one of the roots
# given, or empty
proc eco_root_of {name roots} {
  set clock_pin [[$::block findInst $name] findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return ""
  }
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[$driver getName] in $roots} {
      return [$driver getName]
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Mean arrival over every scan_clk register, and over the port registers of
# each west-end root
set roots {u_fclk_mux.u_mux u_aclk_mux.u_mux}
set port_registers [eco_port_registers]
set register_roots [dict create]

proc eco_measure {} {
  set all {}
  set by_root [dict create]
  foreach pin [all_registers -rise_clock [all_clocks] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [string match ICG* $master]} {
      continue
    }
    set arrival [eco_mid $pin]
    lappend all $arrival
    if {![dict exists $::port_registers $name]} {
      continue
    }
    if {![dict exists $::register_roots $name]} {
      dict set ::register_roots $name [eco_root_of $name $::roots]
    }
    set root [dict get $::register_roots $name]
    dict lappend by_root [expr {$root eq "" ? "other" : $root}] $arrival
  }
  set mean [eco_mean $all]
  set result [dict create mean $mean]
  dict for {root arrivals} $by_root {
    dict set result $root [list [eco_mean $arrivals] [tcl::mathfunc::min {*}$arrivals] \
                             [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  }
  return $result
}

proc eco_report {label figures} {
  set mean [dict get $figures mean]
  puts [format "Arrival %-8s mean of all registers %7.1f ps" $label $mean]
  dict for {root entry} $figures {
    if {$root eq "mean"} {
      continue
    }
    lassign $entry root_mean low high count
    puts [format "Arrival %-8s %-18s %5d port registers %7.1f ps (%+.1f), %7.1f to %7.1f ps" \
            $label $root $count $root_mean [expr {$root_mean - $mean}] $low $high]
  }
}

# -----------------------------------------------------------------------------
# Feed as built
# -----------------------------------------------------------------------------
eco_extract
set before [eco_measure]
eco_report before $before

# The buffers between the scan_clk pin and a west-end root that drive no
# other root are the feed to replace.
set port_net [[$block findBTerm scan_clk] getNet]
set feed {}
foreach root $roots {
  set input [[$block findInst $root] findITerm A2]
  set net [$input getNet]
  while {$net ne $port_net} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "eco_scan_clock: the feed of $root holds [expr {$driver eq "NULL" ? "no driver" : [$driver getName]}]"
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set input [$driver findITerm A]
    set net [$input getNet]
    lappend feed [list [$driver getName] $loads]
  }
}

# A buffer stays where it also feeds the xclk root.
set xclk_feed {}
set net [[[$block findInst u_xclk_mux.u_mux] findITerm A2] getNet]
while {$net ne $port_net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lappend xclk_feed [$driver getName]
  set net [[$driver findITerm A] getNet]
}
set removed {}
foreach entry $feed {
  lassign $entry name loads
  if {$name ni $xclk_feed && $name ni $removed} {
    lappend removed $name
  }
}
puts "ECO feed buffers replaced: [llength $removed], kept with the xclk root: [llength $xclk_feed]"

# -----------------------------------------------------------------------------
# Repeater chains
# -----------------------------------------------------------------------------
# The chain runs from the pin down the north channel to the spine row of the
# fclk root, west along it, and then south to the aclk root. Each root input
# takes delay stages beside it, counted from the measured shift.
set repeater BUFx12f_ASAP7_75t_R
set step     70.0
set delay_cell BUFx4_ASAP7_75t_R

proc eco_point {path distance} {
  foreach {x0 y0} [lrange $path 0 1] {}
  set travelled 0.0
  foreach {x1 y1} [lrange $path 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$travelled + $length >= $distance} {
      set share [expr {$length == 0 ? 0.0 : ($distance - $travelled) / $length}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set travelled [expr {$travelled + $length}]
    set x0 $x1
    set y0 $y1
  }
  return [list $x0 $y0]
}

proc eco_length {path} {
  set length 0.0
  foreach {x0 y0} [lrange $path 0 1] {}
  foreach {x1 y1} [lrange $path 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    set x0 $x1
    set y0 $y1
  }
  return $length
}

# Lays repeaters along the path from its end back to its start, ahead of
# the loads, and returns them, nearest the start first.
proc eco_chain {path loads label} {
  set length [eco_length $path]
  set count [expr {max(1, int(ceil($length / $::step)))}]
  set chain {}
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set point [eco_point $path [expr {$length * $index / double($count)}]]
    set buffer [insert_buffer -buffer_cell $::repeater -load_pins $loads -location $point \
                  -buffer_name scan_clock_$label -net_name scan_clock_${label}_net]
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

# remove_buffers without an argument would take every buffer of the design.
if {[llength $removed] == 0} {
  error "eco_scan_clock: no feed buffer found to replace"
}
remove_buffers [get_cells $removed]

# The top holds its root multiplexers against resizing from the tree stage
# on. Their scan_clk inputs are wired here, so the hold is lifted until the
# ECO is written.
foreach root $roots {
  unset_dont_touch [get_cells $root]
}

# Both root inputs hang on the pin's net until the chains stand.
foreach root $roots {
  set input [[$block findInst $root] findITerm A2]
  $input disconnect
  $input connect $port_net
}

# The buffer removal keeps a feed buffer on the pin's net, as a port buffer.
# Once the roots hang on that net the buffer drives nothing, and it goes.
foreach name $removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set loads [llength [$output getBTerms]]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    error "eco_scan_clock: feed buffer $name was kept and still drives $loads loads"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  puts "ECO feed buffer $name, kept by the buffer removal, drives nothing and is deleted"
}

set pin_box [[[$block findBTerm scan_clk] getBPins] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [ord::dbu_to_microns [$pin_box yMin]]
lassign [eco_location [$block findInst u_fclk_mux.u_mux]] fclk_x fclk_y
lassign [eco_location [$block findInst u_aclk_mux.u_mux]] aclk_x aclk_y

set fclk_chain [eco_chain [list $pin_x [expr {$pin_y - 2.0}] $pin_x $fclk_y $fclk_x $fclk_y] \
                  [get_pins u_fclk_mux.u_mux/A2] fclk]
set aclk_chain [eco_chain [list $fclk_x $fclk_y $aclk_x $aclk_y] [get_pins u_aclk_mux.u_mux/A2] aclk]

# The aclk chain starts at the fclk root, from the last fclk repeater.
set aclk_first [$block findInst [lindex $aclk_chain 0]]
set fclk_last  [$block findInst [lindex $fclk_chain end]]
[$aclk_first findITerm A] disconnect
[$aclk_first findITerm A] connect [[$fclk_last findITerm Y] getNet]
set added [concat $fclk_chain $aclk_chain]

# -----------------------------------------------------------------------------
# Delay stages
# -----------------------------------------------------------------------------
# Measured on estimated wires. Each stage is a buffer beside the root, and
# the count for each root is set from the shift of its port registers and
# the delay that a stage adds, over up to four rounds.
estimate_parasitics -placement
set stage_delay [dict create u_fclk_mux.u_mux 15.0 u_aclk_mux.u_mux 15.0]
set stages [dict create u_fclk_mux.u_mux {} u_aclk_mux.u_mux {}]
set last [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set figures [eco_measure]
  eco_report "round $round" $figures
  set mean [dict get $figures mean]
  set changed 0
  foreach root $roots {
    set shift [expr {[lindex [dict get $figures $root] 0] - $mean}]
    if {[dict exists $last $root]} {
      lassign [dict get $last $root] last_shift last_count
      if {$last_count != 0} {
        set learnt [expr {($shift - $last_shift) / double($last_count)}]
        if {$learnt > 5.0 && $learnt < 60.0} {
          dict set stage_delay $root $learnt
        }
      }
    }
    set count [expr {int(round(-$shift / [dict get $stage_delay $root]))}]
    dict set last $root [list $shift $count]
    if {$count == 0} {
      continue
    }
    set changed 1
    lassign [eco_location [$block findInst $root]] x y
    set input [get_pins $root/A2]
    if {$count > 0} {
      for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $input -location [list $x $y] \
                      -buffer_name scan_clock_delay -net_name scan_clock_delay_net]
        set input [get_pins [get_full_name $buffer]/A]
        dict lappend stages $root [get_full_name $buffer]
        lappend added [get_full_name $buffer]
      }
    } else {
      set taken [lrange [dict get $stages $root] 0 [expr {-$count - 1}]]
      if {[llength $taken] > 0} {
        remove_buffers [get_cells $taken]
        dict set stages $root [lrange [dict get $stages $root] [llength $taken] end]
        set kept {}
        foreach name $added {
          if {$name ni $taken} {
            lappend kept $name
          }
        }
        set added $kept
      }
    }
    puts [format "ECO round %d %-18s %+.1f ps from the mean, %+d stages of %.1f ps, %d in all" $round $root \
            $shift $count [dict get $stage_delay $root] [llength [dict get $stages $root]]]
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Placement and routing
# -----------------------------------------------------------------------------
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

foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach net [list $port_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set drc_report $::env(ECO_DIR)/eco_scan_clock_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  error "eco_scan_clock: the router left violations, or wrote no report ($drc_report)"
}
if {[check_antennas] > 0} {
  error "eco_scan_clock: antenna violations after routing"
}

filler_placement [dict keys $fillers]
global_connect
check_placement

# -----------------------------------------------------------------------------
# Arrivals on the new wires
# -----------------------------------------------------------------------------
# Port budgets in shift mode allow 200 ps, 5% of the period, from the mean.
eco_extract
set after [eco_measure]
eco_report after $after
foreach root $roots {
  lassign [dict get $after $root] root_mean low high
  set mean [dict get $after mean]
  set worst [expr {max(abs($low - $mean), abs($high - $mean))}]
  puts [format "ECO %-18s port registers at most %.1f ps from the mean" $root $worst]
  if {$worst > 200.0} {
    error [format "eco_scan_clock: port registers of %s lie %.1f ps from the mean" $root $worst]
  }
}
puts [format "ECO %d feed buffers replaced by %d cells" [llength $removed] [llength $added]]
file delete $spef

foreach root $roots {
  set_dont_touch [get_cells $root]
}
write_db $::env(ECO_OUTPUT)
