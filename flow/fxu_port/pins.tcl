# -----------------------------------------------------------------------------
# pins.tcl  Partition pins by interface and edge
# -----------------------------------------------------------------------------

proc port_names { patterns } {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# The pins are placed at the floorplan and again after global placement.
# The database keeps the bus groups of the first run, so they are given
# only once.
set first_run [info exists ::env(FOOTPRINT_TCL)]

set block      [ord::get_db_block]
set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]

# PHY side (north)
set_io_pin_constraint -region top:* -pin_names [port_names {pclk prst_n phy_*}]

# Spine side (south)
set_io_pin_constraint -region bottom:* -pin_names [port_names {tx_* rx_* xrst_n cfg_* stat_* test_mode scan_en scan_in[*] scan_out[*]}]

# Buses in bit order
if { $first_run } {
  foreach bus {phy_tx_data phy_rx_data} {
    set_io_pin_constraint -group -order -pin_names [port_names ${bus}\[*\]]
  }
  set_io_pin_constraint -group -order -pin_names [port_names {tx_valid[*] tx_ready tx_id[*]}]
  set_io_pin_constraint -group -order -pin_names [port_names {rx_valid[*] rx_ready rx_id[*]}]
}

# The xclk pin sits at the middle of the spine edge, where the top's tree
# reaches every partition with the same branch length.
place_pin -pin_name xclk -layer M3 -location [list [expr {$die_width / 2.0}] 0] -force_to_die_boundary

# After global placement the flow's own place_pins call places them again
# under these constraints, with the same layers and spacing.
if { $first_run } {
  place_pins -hor_layers M4 -ver_layers M3 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}
