# -----------------------------------------------------------------------------
# pins.tcl  Top pins by interface and edge
# -----------------------------------------------------------------------------

proc port_names { patterns } {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# The pins are placed at the floorplan and again after global placement.
# The database keeps the bus groups of the first run, so they are given
# only once.
set first_run [expr {[[$block findBTerm {src_valid[0]}] getFirstPinPlacementStatus] eq "NONE"}]

# PHY pins over their partition
# Each top pin of a PHY lane stands on the die edge at the x of the
# partition pin that it feeds, on the same M3 track.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fxu_port" } {
    continue
  }
  set north [expr {[$inst getOrient] eq "R0"}]
  foreach iterm [$inst getITerms] {
    if { ![regexp {^(phy_|pclk$|prst_n$)} [[$iterm getMTerm] getName]] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [$iterm getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [expr {$north ? $die_y1 : $die_y0}]
      place_pin -pin_name [$bterm getName] -layer M3 -location [list $x $y] -force_to_die_boundary
    }
  }
}

# Scan outputs over their partition
# Chains 2N and 2N+1 end in partition N, so their outputs stand on the die
# edge over it, on M5 beside its west corner, and not on the west edge.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fxu_port" || ![regexp {^u_port([0-9]+)$} [$inst getName] -> port] } {
    continue
  }
  set north [expr {[$inst getOrient] eq "R0"}]
  set x0 [ord::dbu_to_microns [[$inst getBBox] xMin]]
  foreach chain [list [expr {2 * $port}] [expr {2 * $port + 1}]] offset {2.0 3.0} {
    set y [expr {$north ? $die_y1 : $die_y0}]
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x0 + $offset}] $y] -force_to_die_boundary
  }
}

# Clock pins in the north channel between u_port1 and u_port2
set west_box [[$block findInst u_port1] getBBox]
set east_box [[$block findInst u_port2] getBBox]
set channel_x [ord::dbu_to_microns [expr {([$west_box xMax] + [$east_box xMin]) / 2}]]
place_pin -pin_name xclk     -layer M5 -location [list $channel_x $die_y1] -force_to_die_boundary
place_pin -pin_name scan_clk -layer M5 -location [list [expr {$channel_x - 2.0}] $die_y1] -force_to_die_boundary
place_pin -pin_name xrst_n   -layer M5 -location [list [expr {$channel_x + 2.0}] $die_y1] -force_to_die_boundary

# Fabric, APB, test and the slow clocks on the west edge
set_io_pin_constraint -region left:* -pin_names [port_names {src_* ret_* apb_* fclk aclk frst_n arst_n test_mode scan_en scan_in[*]}]

if { $first_run } {
  foreach bus {src_id ret_id src_keep ret_keep scan_in} {
    set_io_pin_constraint -group -order -pin_names [port_names ${bus}\[*\]]
  }
  place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}
