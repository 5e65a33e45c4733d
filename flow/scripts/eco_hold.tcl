# -----------------------------------------------------------------------------
# eco_hold.tcl  Delay cells for hold margin on the routed layout
# -----------------------------------------------------------------------------

# The endpoints to repair come from eco_hold_slack.tcl, which times one mode
# and corner a session as sign-off does. This session times all four scenes
# at once, where the port budgets take other reference registers, so it
# counts only what each new cell gains or costs against those figures.

set kit $::env(KIT_DIR)
set_thread_count $::env(ECO_THREADS)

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
  if {[info exists ::env(ECO_LIBS_$grade)]} {
    foreach lib $::env(ECO_LIBS_$grade) {
      read_liberty $lib
      lappend libraries($grade) $lib
    }
  }
}
read_db $::env(ECO_INPUT)
source $kit/setRC.tcl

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

# Parasitics of the routed metal, read once the scenes stand so that each of
# them takes them
set spef $::env(ECO_DIR)/eco_hold.spef
proc eco_extract {} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $::spef
  read_spef $::spef
}
eco_extract

# -----------------------------------------------------------------------------
# Slack queries
# -----------------------------------------------------------------------------
# Empty where the scene times no such path, as for a crossing in the
# functional mode
proc eco_endpoint {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 1} {
    return $pins
  }
  set ports [get_ports -quiet $name]
  if {[llength $ports] == 1} {
    return $ports
  }
  error "eco_hold: $name is no single pin or port"
}

proc eco_slack {pin scene delay} {
  set paths [find_timing_paths -path_delay $delay -to [eco_endpoint $pin] -scenes $scene -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc eco_slacks {endpoints} {
  set slacks [dict create]
  foreach pin $endpoints {
    foreach scene $::scenes {
      dict set slacks $pin $scene [eco_slack $pin $scene min]
    }
    foreach scene $::slow_scenes {
      dict set slacks $pin setup_$scene [eco_slack $pin $scene max]
    }
  }
  return $slacks
}

# Setup slack of every endpoint under 100 ps at SS
proc eco_setup_ends {scene} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay max -scenes $scene -slack_max 100.0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    dict set ends [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
  }
  return $ends
}

# -----------------------------------------------------------------------------
# Endpoints to repair
# -----------------------------------------------------------------------------
# Each file of eco_hold_slack.tcl is named after its scene. Endpoints under
# 6 ps are repaired to 8 ps: the top needs 5 ps, because flat timing reads
# the partition's hold 4 to 6 ps worse, and the rest covers the reroute and
# the 0.7 ps by which these sessions read hold better than sign-off. The
# top's tx_id inputs, at 6 to 7 ps at FF, also bind setup and are left alone.
set select 6.0
set aim    8.0
if {[info exists ::env(ECO_HOLD_SELECT)]} {
  set select $::env(ECO_HOLD_SELECT)
  set aim    $::env(ECO_HOLD_AIM)
}

set measured [dict create]
set measured_setup [dict create]
foreach file $::env(ECO_SLACKS) {
  set scene [file rootname [file tail $file]]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] pin slack
    dict set measured $pin $scene $slack
  }
  close $handle
  set handle [open [file rootname $file].setup.tsv]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] pin slack
    dict set measured_setup $pin $scene $slack
  }
  close $handle
}

set endpoints {}
dict for {pin by_scene} $measured {
  if {[tcl::mathfunc::min {*}[dict values $by_scene]] < $select} {
    lappend endpoints $pin
  }
}
if {[llength $endpoints] == 0} {
  puts "ECO no hold endpoint under $select ps, the layout is passed on unchanged"
  file delete $spef
  write_db $::env(ECO_OUTPUT)
  exit
}

set start [eco_slacks $endpoints]
set setup_start [dict create]
foreach scene $slow_scenes {
  dict set setup_start $scene [eco_setup_ends $scene]
}

# New cells have no wires until they are routed, so the gains are judged on
# estimated wires throughout.
estimate_parasitics -placement
set estimated [eco_slacks $endpoints]

proc eco_expected_hold {pin} {
  set expected {}
  dict for {scene slack} [dict get $::measured $pin] {
    set gain [expr {[eco_slack $pin $scene min] - [dict get $::estimated $pin $scene]}]
    lappend expected [expr {$slack + $gain}]
  }
  return [tcl::mathfunc::min {*}$expected]
}

proc eco_expected_setup {pin} {
  set expected {}
  foreach scene $::slow_scenes {
    set loss [expr {[dict get $::estimated $pin setup_$scene] - [eco_slack $pin $scene max]}]
    if {[dict exists $::measured_setup $pin $scene]} {
      lappend expected [expr {[dict get $::measured_setup $pin $scene] - $loss}]
    } elseif {[dict get $::start $pin setup_$scene] ne ""} {
      lappend expected [expr {[dict get $::start $pin setup_$scene] - $loss}]
    }
  }
  return [tcl::mathfunc::min {*}$expected]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco_hold: net [$net getName] has no driving cell"
}

# A scan input can reach its first flop without a port buffer, so the cell
# then goes by the input pin.
proc eco_source_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      return [list [$box xCenter] [$box yCenter]]
    }
  }
  error "eco_hold: net [$net getName] has no driver"
}

# -----------------------------------------------------------------------------
# Delay cells
# -----------------------------------------------------------------------------
# Each cell is put by the driver of the endpoint's net, so that it drives the
# old wire and its own input load stays small. Put on the pin, at the end of
# the 11 fF wire from the scan_in[2] port buffer, one BUFx2 cost 43 ps of
# setup at SS where it gave 21 ps of hold at FF.
set block       [ord::get_db_block]
set cell        BUFx2_ASAP7_75t_R
set stages      4
set setup_floor 5.0

set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers
global_route -start_incremental

set added {}
foreach pin $endpoints {
  for {set stage 0} {$stage < $stages && [eco_expected_hold $pin] < $aim} {incr stage} {
    # An output port keeps its port buffer, and the cell goes on that
    # buffer's input.
    set port [$block findBTerm $pin]
    if {$port ne "NULL"} {
      set inputs {}
      foreach iterm [[[eco_driver [$port getNet]] getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        error "eco_hold: output $pin is not driven by a buffer"
      }
      set load [lindex $inputs 0]
      set load_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
    } else {
      set load [$block findITerm $pin]
      set load_pin $pin
    }
    lassign [eco_source_location [$load getNet]] x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [string map {\\ {}} $load_pin]] \
                  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                  -buffer_name eco_hold -net_name eco_hold_net]
    lappend added [get_full_name $buffer]
    estimate_parasitics -placement
  }
  puts [format "ECO %-66s %d cells, expected hold %6.2f ps, setup %7.2f ps" $pin $stage \
          [eco_expected_hold $pin] [eco_expected_setup $pin]]
  if {[eco_expected_hold $pin] < $aim} {
    error "eco_hold: $pin stays under $aim ps after $stages cells"
  }
  if {[eco_expected_setup $pin] < $setup_floor} {
    error "eco_hold: $pin would keep under $setup_floor ps of setup slack"
  }
}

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
# The nets on both sides of each new cell lose their old wires and are routed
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

set drc_report $::env(ECO_DIR)/eco_hold_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  error "eco_hold: the router left violations, or wrote no report ($drc_report)"
}
if {[check_antennas] > 0} {
  error "eco_hold: antenna violations after routing"
}

filler_placement [dict keys $fillers]
global_connect
check_placement

# -----------------------------------------------------------------------------
# Timing on the new wires
# -----------------------------------------------------------------------------
eco_extract
set finish [eco_slacks $endpoints]

foreach pin $endpoints {
  set line "Hold  [format %-66s $pin]"
  foreach scene $scenes {
    if {[dict get $start $pin $scene] ne ""} {
      append line [format "  %s %+6.2f" $scene [expr {[dict get $finish $pin $scene] - [dict get $start $pin $scene]}]]
    }
  }
  puts $line
}

# Each repaired pin keeps its setup floor, and no other endpoint under 20 ps
# may lose more than 1 ps to the reroute. Whether setup is met is left to sign-off's
# timing, because this session reads the port budgets against other
# reference registers (cfg_ inputs read 3 ps short here and meet there).
foreach scene $slow_scenes {
  set ends  [eco_setup_ends $scene]
  set worse 0
  dict for {pin before} [dict get $setup_start $scene] {
    if {![dict exists $ends $pin]} {
      continue
    }
    set after [dict get $ends $pin]
    if {$after < $before - 0.05} {
      incr worse
      puts [format "Setup %-12s %-66s %7.2f > %7.2f ps" $scene $pin $before $after]
    }
    if {($pin in $endpoints && $after < $setup_floor) || ($pin ni $endpoints && $after < $before - 1.0 && $after < 20.0)} {
      error [format "eco_hold: setup of %s in %s went from %.2f to %.2f ps" $pin $scene $before $after]
    }
  }
  puts [format "Setup %-12s %d endpoints under 100 ps, %d of them worse" $scene [dict size $ends] $worse]
}
file delete $spef

write_db $::env(ECO_OUTPUT)
