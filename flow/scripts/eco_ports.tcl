# -----------------------------------------------------------------------------
# eco_ports.tcl  Clock arrival of port registers on the routed top
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival of a clock's registers,
# and every register on a port path must lie near that mean. The tree builder
# balances the gated storage branches of the fabric FIFOs on estimated
# wires, and on routed wires a branch whose gate hangs at the far end of a
# long tree net, or behind a weak gate, comes up to 55 ps late. This session
# times the functional mode at SS as sign-off does. It first gives the cells
# of late branches, up to and including their clock gate, larger sizes where
# that brings them in. It then moves the head of each branch still outside
# the aim (its clock gate, or the highest buffer whose registers all stray
# the same way) onto a nearby net of the same tree whose arrival brings the
# branch to the mean. The resized and moved nets are routed again and the
# branches measured on the new wires.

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

# The layer ranges of the flow's global route, which a new session lacks
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

set spef $::env(ECO_DIR)/eco_ports.spef
proc eco_extract {} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $::spef
  read_spef $::spef
}
eco_extract

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Registers and their clock arrivals
# -----------------------------------------------------------------------------
# A register is a sink of the tree that is neither a macro nor a clock
# gate. Its arrival lies midway between the early and late rising edge, as
# the port budgets take it.
# The timer's name of a cell, without the database's escapes
proc eco_name {inst} {
  return [string map [list "\\" ""] [$inst getName]]
}

proc eco_is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc eco_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

# {clock {register arrival}} over every register clock pin
proc eco_arrivals {} {
  set found [dict create]
  foreach pin [all_registers -rise_clock [all_clocks] -edge_triggered -clock_pins] {
    set inst [$::block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || ![eco_is_register $inst]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    dict set found [get_name [lindex $clocks 0]] [eco_name $inst] [eco_arrival $pin]
  }
  return $found
}

proc eco_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers on port paths: those that a data input reaches and those that
# reach an output. Clock, reset and mode ports are left out.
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
  return [dict keys $found]
}

# The limit is 5% of the period or 30 ps, whichever is larger, and the aim
# keeps a quarter of it for the other corners and sign-off's own extraction.
proc eco_limit {clock} {
  set period [get_property [get_clocks $clock] period]
  return [expr {max(0.05 * $period, 30.0)}]
}

proc eco_aim {clock} {
  return [expr {0.75 * [eco_limit $clock]}]
}

# -----------------------------------------------------------------------------
# Clock network queries
# -----------------------------------------------------------------------------
proc eco_is_clock_cell {inst} {
  return [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
}

proc eco_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "POWER"} {
      set name [[$iterm getMTerm] getName]
      if {$name in {A CLK}} {
        return $iterm
      }
    }
  }
  return NULL
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Registers below a clock cell, through buffers and gates
proc eco_below {inst} {
  if {[dict exists $::below_cache [eco_name $inst]]} {
    return [dict get $::below_cache [eco_name $inst]]
  }
  set found {}
  set net [[eco_output $inst] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[eco_is_clock_cell $load] && [[$iterm getMTerm] getName] in {A CLK}} {
      lappend found {*}[eco_below $load]
    } elseif {[eco_is_register $load]} {
      lappend found [eco_name $load]
    }
  }
  dict set ::below_cache [eco_name $inst] $found
  return $found
}

# Clock cells from a register up to its root, nearest first
proc eco_clock_path {register} {
  set cells {}
  set inst [$::block findInst $register]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      set net [$iterm getNet]
      break
    }
  }
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![eco_is_clock_cell $driver]} {
      break
    }
    lappend cells $driver
    set net [[eco_input $driver] getNet]
  }
  return $cells
}

proc eco_mid {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc eco_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_distance {inst net} {
  lassign [$inst getLocation] x y
  set best 1.0e30
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] other_x other_y
    set best [expr {min($best, abs($other_x - $x) + abs($other_y - $y))}]
  }
  return [ord::dbu_to_microns [expr {int($best)}]]
}

# Clock cells from a cell up to its root, the cell first
proc eco_clock_path_of {inst} {
  set cells [list $inst]
  set net [[eco_input $inst] getNet]
  while {$net ne "NULL"} {
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![eco_is_clock_cell [$driver getInst]]} {
      break
    }
    lappend cells [$driver getInst]
    set net [[eco_input [$driver getInst]] getNet]
  }
  return $cells
}

# Nets at and below a clock cell's output
proc eco_nets_below {inst} {
  set found {}
  set work [list [[eco_output $inst] getNet]]
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    lappend found [$net getName]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [eco_is_clock_cell $load]} {
        lappend work [[eco_output $load] getNet]
      }
    }
  }
  return $found
}

# Ungated nets of a tree below its root net, through buffers only, each with
# the middle arrival at its driver
proc eco_tree_nets {root} {
  set found [dict create]
  set work [list $root]
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    set driver [eco_driver $net]
    if {$driver ne "NULL"} {
      dict set found [$net getName] [list $net [eco_mid [eco_pin $driver]]]
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
        lappend work [[eco_output $load] getNet]
      }
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------
set port_registers [eco_port_registers]

# Deviations from the mean arrival of the clock's registers, which port
# budgets count from
proc eco_deviations {} {
  set arrivals [eco_arrivals]
  set deviations [dict create]
  dict for {clock registers} $arrivals {
    set ports {}
    foreach name $::port_registers {
      if {[dict exists $registers $name]} {
        lappend ports [dict get $registers $name]
      }
    }
    if {[llength $ports] == 0} {
      continue
    }
    set mean [eco_mean [dict values $registers]]
    dict for {name arrival} $registers {
      dict set deviations $name [list $clock [expr {$arrival - $mean}]]
    }
  }
  return $deviations
}

# Worst deviation and count over the aim, for each clock; returns the count
proc eco_report {label deviations} {
  set worst [dict create]
  set over  [dict create]
  foreach name $::port_registers {
    if {![dict exists $deviations $name]} {
      continue
    }
    lassign [dict get $deviations $name] clock deviation
    if {![dict exists $worst $clock] || abs($deviation) > abs([dict get $worst $clock])} {
      dict set worst $clock $deviation
    }
    if {abs($deviation) > [eco_aim $clock]} {
      dict incr over $clock
    }
  }
  foreach clock [lsort [dict keys $worst]] {
    set count [expr {[dict exists $over $clock] ? [dict get $over $clock] : 0}]
    puts [format "Ports %-8s %-6s worst %7.1f ps from the mean, %4d over the aim of %.1f ps, limit %.1f ps" \
            $label $clock [dict get $worst $clock] $count [eco_aim $clock] [eco_limit $clock]]
  }
  return [tcl::mathop::+ 0 {*}[dict values $over]]
}

# The head of a straying register's branch: up its clock path while every
# register below strays the same way by a third of the aim, and no further
# than its clock gate
proc eco_head {name deviations} {
  lassign [dict get $deviations $name] clock deviation
  set sign [expr {$deviation > 0.0 ? 1.0 : -1.0}]
  set floor [expr {[eco_aim $clock] / 3.0}]
  set head NULL
  foreach inst [eco_clock_path $name] {
    set straying 1
    foreach register [eco_below $inst] {
      if {![dict exists $deviations $register]
          || $sign * [lindex [dict get $deviations $register] 1] < $floor} {
        set straying 0
        break
      }
    }
    if {!$straying} {
      break
    }
    set head $inst
    if {[string match ICG* [[$inst getMaster] getName]]} {
      break
    }
  }
  return $head
}

# Wire delay of a short new branch, per micron, at SS on M4 and M5. A net
# takes one new branch at most, so that its own delay stays near the
# measured one, and a moved clock gate keeps 15 ps of setup on its enable.
set branch_delay   0.25
set reach          40.0
set enable_margin  15.0

# A second round of moves followed the first one's predictions less well
# (a gate moved onto a root net came 30 ps earlier than predicted), so one
# round is taken.
set rounds 1
set targets [dict create]

set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers

# Worst deviation of any port register as a share of its clock's limit
proc eco_worst_excess {deviations} {
  set worst 0.0
  foreach name $::port_registers {
    if {[dict exists $deviations $name]} {
      lassign [dict get $deviations $name] clock deviation
      set worst [expr {max($worst, abs($deviation) / [eco_limit $clock])}]
    }
  }
  return $worst
}

# Moves each head input to its new net, and routes both nets again
proc eco_apply {moves label} {
  global_route -start_incremental
  set touched {}
  foreach move $moves {
    lassign $move head input old_net new_net
    $input disconnect
    $input connect $new_net
    lappend touched $old_net $new_net
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  set drc_report $::env(ECO_DIR)/eco_ports_drc_$label.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  if {![file exists $drc_report] || [file size $drc_report] > 0} {
    error "eco_ports: the router left violations, or wrote no report ($drc_report)"
  }
  eco_extract
}
set setup_start [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 100.0 -group_path_count 100000 -endpoint_path_count 1] {
  dict set setup_start [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
}

set deviations [eco_deviations]
set start_over [eco_report before $deviations]
set moved 0

# Only a clock whose worst port register lies beyond 90% of its limit is
# worked on. Each move shifts a whole branch, whose scan hops and other
# paths then gain or lose hold at FF, which this session does not time.
set acting [dict create]
foreach name $port_registers {
  if {[dict exists $deviations $name]} {
    lassign [dict get $deviations $name] clock deviation
    if {abs($deviation) > 0.9 * [eco_limit $clock]} {
      dict set acting $clock 1
    }
  }
}
puts "ECO clocks worked on: [lsort [dict keys $acting]]"

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
# A gated branch is driven by its clock gate, which synthesis leaves at the
# smallest size, and a weak gate that drives a tree of buffers makes the
# whole branch late (48 FIFO entry registers 31 to 39 ps late at SS; a larger
# first buffer made them later still, since it loads the gate more). So the
# latest port register is taken first, each cell from it up to and including
# its clock gate is tried one size larger on the routed wires, and the trial
# that brings that register in most is kept if it gains 1 ps and leaves no
# port register of the clock further out than before. That repeats until
# every port register lies within the aim, or no size helps the latest
# remaining one. A size changes no wire, so each trial is exact but for the
# pin positions, which the routing afterwards settles.
set ladders {
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
proc eco_larger {master_name} {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> kind flavour]} {
    return ""
  }
  foreach ladder $::ladders {
    set index [lsearch -exact $ladder $kind]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      return [lindex $ladder [expr {$index + 1}]]$flavour
    }
  }
  return ""
}

# The latest port register of a clock worked on, outside the aim and not
# given up; empty when there is none
proc eco_latest {deviations given_up} {
  set latest ""
  set latest_deviation 0.0
  foreach name $::port_registers {
    if {![dict exists $deviations $name] || [dict exists $given_up $name]} {
      continue
    }
    lassign [dict get $deviations $name] clock deviation
    if {[dict exists $::acting $clock] && $deviation > [eco_aim $clock]
        && $deviation > $latest_deviation} {
      set latest $name
      set latest_deviation $deviation
    }
  }
  return $latest
}

set resized [dict create]

# A routed wire differs from the one the trials were timed on by up to
# 10 ps at a gate, so the sizes are tried again on the new wires, in up to
# three passes.
for {set pass 1} {$pass <= 3} {incr pass} {
  set ::below_cache [dict create]
  set resized_now [dict create]
  set given_up [dict create]
  set size_steps 0
  while {$size_steps < 64} {
    set register [eco_latest $deviations $given_up]
    if {$register eq ""} {
      break
    }
    set deviation [lindex [dict get $deviations $register] 1]
    set cells {}
    foreach inst [eco_clock_path $register] {
      lappend cells $inst
      if {[string match ICG* [[$inst getMaster] getName]]} {
        break
      }
    }
    set current [eco_worst_excess $deviations]
    set best NULL
    set best_deviation [expr {$deviation - 1.0}]
    foreach inst $cells {
      set old [[$inst getMaster] getName]
      set new [eco_larger $old]
      if {$new eq ""} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $new]
      set trial [eco_deviations]
      $inst swapMaster [[ord::get_db] findMaster $old]
      set trial_deviation [lindex [dict get $trial $register] 1]
      if {$trial_deviation < $best_deviation && [eco_worst_excess $trial] <= $current + 0.001} {
        set best $inst
        set best_deviation $trial_deviation
      }
    }
    if {$best eq "NULL"} {
      # Every register below the same clock gate shares the cells tried.
      puts [format "ECO size %-52s no larger cell brings it in from %.1f ps" $register $deviation]
      foreach other [eco_below [lindex $cells end]] {
        dict set given_up $other 1
      }
      dict set given_up $register 1
      continue
    }
    set old [[$best getMaster] getName]
    $best swapMaster [[ord::get_db] findMaster [eco_larger $old]]
    dict set resized [eco_name $best] $best
    dict set resized_now [eco_name $best] $best
    incr size_steps
    set deviations [eco_deviations]
    puts [format "ECO size %-52s %s > %s for %s, %.1f > %.1f ps" [eco_name $best] $old \
            [[$best getMaster] getName] $register $deviation [lindex [dict get $deviations $register] 1]]
  }

  if {[dict size $resized_now] == 0} {
    break
  }

  # The resized cells are legalized and their nets routed again.
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized_now [eco_name $inst]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  dict for {name inst} $resized_now {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  set drc_report $::env(ECO_DIR)/eco_ports_drc_sizes_$pass.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  if {![file exists $drc_report] || [file size $drc_report] > 0} {
    error "eco_ports: the router left violations, or wrote no report ($drc_report)"
  }
  eco_extract
  set deviations [eco_deviations]
  eco_report "sizes $pass" $deviations
}

# -----------------------------------------------------------------------------
# Moves
# -----------------------------------------------------------------------------
# Branches still outside the aim move their head onto a nearby net of the
# same tree. The prediction leaves out the load that a branch adds to its
# new net, which slows the branches already there (a leaf moved onto a gate's
# first net made that gate's other leaves 8 ps later), so a round that makes
# the clock's worst port register worse is taken back whole. Rerouting the
# nets of a round that is taken back does not give the old wires back (a
# branch came 6 ps later), so moves are made only where the sizes left a
# port register outside the limit.
set outside_sizes 0
foreach name $port_registers {
  if {[dict exists $deviations $name]} {
    lassign [dict get $deviations $name] clock deviation
    if {abs($deviation) > [eco_limit $clock]} {
      incr outside_sizes
    }
  }
}
if {$outside_sizes == 0} {
  set rounds 0
}
for {set round 1} {$round <= $rounds} {incr round} {
  set ::below_cache [dict create]
  set heads [dict create]
  foreach name $port_registers {
    if {![dict exists $deviations $name]} {
      continue
    }
    lassign [dict get $deviations $name] clock deviation
    if {abs($deviation) <= [eco_aim $clock] || ![dict exists $acting $clock]} {
      continue
    }
    set head [eco_head $name $deviations]
    if {$head ne "NULL"} {
      dict set heads [eco_name $head] [list $head $clock]
    }
  }

  # Each head is moved to the net whose predicted arrival gives its port
  # registers the smallest worst deviation, if that gains 5 ps.
  set moves {}
  set trees [dict create]
  dict for {head_name entry} $heads {
    lassign $entry head clock
    set input [eco_input $head]
    set input_net [$input getNet]
    set input_arrival [eco_mid [eco_pin $input]]
    # A branch below a clock gate may move only within that gate's own tree,
    # so that its registers stay gated.
    set path [eco_clock_path_of $head]
    set root [[eco_input [lindex $path end]] getNet]
    foreach cell [lrange $path 1 end] {
      if {[string match ICG* [[$cell getMaster] getName]]} {
        set root [[eco_output $cell] getNet]
        break
      }
    }
    if {![dict exists $trees [$root getName]]} {
      dict set trees [$root getName] [eco_tree_nets $root]
    }
    set below_nets [eco_nets_below $head]

    set group {}
    foreach register [eco_below $head] {
      if {[lsearch -exact $::port_registers $register] >= 0} {
        lappend group [lindex [dict get $deviations $register] 1]
      }
    }
    if {[llength $group] == 0} {
      continue
    }
    set current [tcl::mathfunc::max {*}[lmap value $group {expr {abs($value)}}]]

    # A clock gate that is clocked earlier leaves its enable less time.
    set enable_room 1.0e30
    if {[string match ICG* [[$head getMaster] getName]]} {
      set enable_slack [get_property [get_pins [$head getName]/ENA] slack_max]
      set enable_room [expr {[sta::time_sta_ui $enable_slack] - $enable_margin}]
    }

    set best NULL
    set best_worst $current
    dict for {net_name entry} [dict get $trees [$root getName]] {
      lassign $entry net arrival
      if {$net_name eq [$input_net getName] || $net_name in $below_nets || [dict exists $targets $net_name]} {
        continue
      }
      set distance [eco_distance $head $net]
      if {$distance > $reach} {
        continue
      }
      set shift [expr {$arrival + $branch_delay * $distance - $input_arrival}]
      if {-$shift > $enable_room} {
        continue
      }
      set worst [tcl::mathfunc::max {*}[lmap value $group {expr {abs($value + $shift)}}]]
      if {$worst < $best_worst} {
        set best $net
        set best_worst $worst
        set best_shift $shift
      }
    }
    if {$best ne "NULL" && $best_worst < $current - 5.0} {
      lappend moves [list $head $input $input_net $best]
      dict set targets [$best getName] 1
      puts [format "ECO round %d %-52s %s > %s, %d port registers, worst %.1f > %.1f ps (predicted)" \
              $round $head_name [$input_net getName] [$best getName] [llength $group] $current $best_worst]
    } else {
      puts [format "ECO round %d %-52s no net within %.0f um brings %d port registers in from %.1f ps" \
              $round $head_name $reach [llength $group] $current]
    }
  }
  if {[llength $moves] == 0} {
    break
  }

  set before_worst [eco_worst_excess $deviations]
  eco_apply $moves $round

  # The arrival on a new net can miss its prediction by far more than the
  # enable margin, so a clock gate whose enable lost setup goes back.
  set undo {}
  foreach move $moves {
    lassign $move head input old_net new_net
    if {![string match ICG* [[$head getMaster] getName]]} {
      continue
    }
    set enable [get_full_name [get_pins [$head getName]/ENA]]
    set paths [find_timing_paths -path_delay max -to [get_pins [$head getName]/ENA] -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      error "eco_ports: the enable of [$head getName] is not timed after the move"
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    set start [expr {[dict exists $setup_start $enable] ? [dict get $setup_start $enable] : 100.0}]
    if {$slack < min($start, $enable_margin) - 1.0} {
      lappend undo [list $head $input $new_net $old_net]
      puts [format "ECO round %d %s back to %s, enable setup %.1f ps against %.1f ps before" \
              $round [$head getName] [$old_net getName] $slack $start]
    }
  }
  if {[llength $undo] > 0} {
    eco_apply $undo ${round}_undo
    incr moved -[llength $undo]
  }
  set deviations [eco_deviations]
  eco_report "round $round" $deviations
  incr moved [llength $moves]

  # Routing a net again moves its loads by a few ps either way, so a round
  # that gains nothing ends the moves, and one that loses is taken back.
  if {[eco_worst_excess $deviations] > $before_worst + 0.001} {
    set back {}
    foreach move $moves {
      lassign $move head input old_net new_net
      if {[lsearch -exact $undo [list $head $input $new_net $old_net]] < 0} {
        lappend back [list $head $input $new_net $old_net]
      }
    }
    if {[llength $back] > 0} {
      eco_apply $back ${round}_back
      incr moved -[llength $back]
    }
    set deviations [eco_deviations]
    eco_report "round $round back" $deviations
    break
  }
  if {[eco_worst_excess $deviations] > $before_worst - 0.01} {
    break
  }
}

if {[check_antennas] > 0} {
  error "eco_ports: antenna violations after routing"
}
filler_placement [dict keys $fillers]
global_connect
check_placement

# -----------------------------------------------------------------------------
# Timing on the new wires
# -----------------------------------------------------------------------------
# No endpoint may come to miss setup by the moves. A port register still
# outside the limit is reported, and sign-off's clocks check judges it.
set end_over [eco_report after $deviations]
set outside 0
foreach name $port_registers {
  if {[dict exists $deviations $name]} {
    lassign [dict get $deviations $name] clock deviation
    if {abs($deviation) > [eco_limit $clock]} {
      incr outside
    }
  }
}
foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_full_name [$path pin]]
  set slack [sta::time_sta_ui [$path slack]]
  set before [expr {[dict exists $setup_start $pin] ? [dict get $setup_start $pin] : 100.0}]
  if {$slack < $before - 1.0} {
    error [format "eco_ports: setup of %s went from %.2f to %.2f ps" $pin $before $slack]
  }
}
puts [format "ECO %d branch heads moved, %d cells resized; port registers over the aim %d before and %d after, %d outside the limit" \
        $moved [dict size $resized] $start_over $end_over $outside]
file delete $spef

write_db $::env(ECO_OUTPUT)
