# -----------------------------------------------------------------------------
# eco_phy_clocks.tcl  PHY clock pins wired straight to their partitions
# -----------------------------------------------------------------------------
# Each PHY clock runs from its pin to one partition's pclk pin, whose timing
# view holds the partition's own tree, and the PHY ports' budgets count
# from the pin. The tree stage hangs a root buffer of the top's tree cells
# on each such net (an x24 beside the pin, 28 ps at SS against 6 ps of
# wire), and the PHY outputs lose that much setup. Left out of the tree
# stage, the nets changed the repairs after it so much that the router left
# violations in the densest rows (run route-9), so the buffers are taken
# out here instead, on the routed layout.
#
# A net from an input pin through one buffer to partition clock pins alone
# loses the buffer: the pins are joined to the pin's net, and both nets are
# routed again. The session stops if it finds no such net, if the router
# leaves a violation, or if the PHY ports' worst setup at SS does not gain.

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

# The layer ranges of the flow's global route, which a new session lacks
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

set spef $::env(ECO_DIR)/eco_phy_clocks.spef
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

# Worst setup slack of the PHY ports at SS
proc eco_phy_slack {} {
  set ports [get_ports {phy*_tx_* phy*_rx_*}]
  set worst ""
  foreach path [find_timing_paths -path_delay max -through $ports -group_path_count 10000 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "eco_phy_clocks: no timed path through the PHY ports"
  }
  return $worst
}

# -----------------------------------------------------------------------------
# Buffers between a pin and partition clock pins
# -----------------------------------------------------------------------------
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set found {}
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $port_net eq "NULL" || [llength [$port_net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set out_net ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_net [$iterm getNet]
    }
  }
  if {$out_net eq "" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} {
    continue
  }
  set loads {}
  set to_partitions 1
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      set to_partitions 0
    }
    lappend loads $iterm
  }
  if {$to_partitions && [llength $loads] > 0} {
    lappend found [list [$bterm getName] $buffer $out_net $loads]
  }
}
if {[llength $found] == 0} {
  error "eco_phy_clocks: no buffer found between a pin and partition clock pins"
}

set before [eco_phy_slack]
puts [format "ECO PHY ports' worst setup at SS before the ECO: %.2f ps" $before]

set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers
global_route -start_incremental

set rewired {}
foreach entry $found {
  lassign $entry pin buffer out_net loads
  set port_net [[$block findBTerm $pin] getNet]
  puts "ECO $pin: [$buffer getName] ([[$buffer getMaster] getName]) taken out, [llength $loads] partition pins on the pin's net"
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
  lappend rewired $port_net
}
foreach net $rewired {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set drc_report $::env(ECO_DIR)/eco_phy_clocks_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  error "eco_phy_clocks: the router left violations, or wrote no report ($drc_report)"
}
if {[check_antennas] > 0} {
  error "eco_phy_clocks: antenna violations after routing"
}

filler_placement [dict keys $fillers]
global_connect
check_placement

# -----------------------------------------------------------------------------
# Timing on the new wires
# -----------------------------------------------------------------------------
eco_extract
set after [eco_phy_slack]
puts [format "Setup PHY ports' worst setup at SS: %.2f > %.2f ps" $before $after]
if {$after <= $before} {
  error [format "eco_phy_clocks: the PHY ports' setup went from %.2f to %.2f ps" $before $after]
}
file delete $spef

write_db $::env(ECO_OUTPUT)
