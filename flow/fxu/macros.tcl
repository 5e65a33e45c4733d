# -----------------------------------------------------------------------------
# macros.tcl  Partitions and SRAM rows of the top
# -----------------------------------------------------------------------------

# The four north partitions sit in R0 along the north edge of the core and
# the four south ones in MX along the south edge, so that every partition
# has its PHY pins on the die edge. Under each partition lie its bin's two
# banks and visited banks 2N and 2N+1, as two pairs whose pin edges face a
# logic channel. Groups under even partitions lean east and those under odd
# ones lean west, so that neighbours meet across the 10-um channel between
# their partitions. That leaves the middle of the spine to the visited
# arbiter and the west end to the stream FIFOs and registers.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Sizes (um)
set west_area       110.16
set partition_pitch 152.064
set partition_width 142.02
set partition_height 59.13
set ram_width       16.72
set ram_height      84.0
set logic_channel   10.0
set row_channel_south 10.0
set centre_channel  12.0

# Three rows lie between each partition and the core edge. The outer two
# hold the port buffers of its PHY pins (see pdn.tcl), so that each buffer
# stands between the partition's pin and the die pin. With the partitions
# on the core edge the buffers went to the spine side, and every PHY wire
# crossed the partition twice.
set edge_gap        0.81

# Each macro keeps a halo of 1 um at its sides and 2 um above and below,
# the same distances at which the rows are cut round it.
proc place_fixed { name x y orientation } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus LOCKED
  set side [ord::microns_to_dbu 1.0]
  set end  [ord::microns_to_dbu 2.0]
  odb::dbBox_create $inst $side $end $side $end
}

# Partitions
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fxu_port" } {
    continue
  }
  regexp {u_port(\d+)} [$inst getName] -> port
  set x [expr {$core_x0 + $west_area + ($port % 4) * $partition_pitch}]
  if { $port < 4 } {
    place_fixed [$inst getName] $x [expr {$core_y1 - $edge_gap - $partition_height}] R0
  } else {
    place_fixed [$inst getName] $x [expr {$core_y0 + $edge_gap}] MX
  }
}

# SRAM rows
# Rows start on an M4 track pitch, so that every SRAM pin lies on a track.
# The SRAM rows keep their place, so the channel between a partition and
# its SRAM row is 9.2 um.
set south_row_y [expr {ceil(($core_y0 + $partition_height + $row_channel_south) / 0.048) * 0.048}]
set north_row_y [expr {$south_row_y + $ram_height + $centre_channel}]
set group_width [expr {4 * $ram_width + 2 * $logic_channel}]

# Slots from west to east: bin bank 0, bin bank 1, visited 2N, visited 2N+1
set slot_x      [list 0 [expr {$ram_width + $logic_channel}] \
                   [expr {2 * $ram_width + $logic_channel}] \
                   [expr {3 * $ram_width + 2 * $logic_channel}]]
set slot_orient {MY R0 MY R0}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x128" } {
    continue
  }
  set name [$inst getName]
  set path [string map {\\ {}} $name]
  if { [regexp {g_bin\[(\d+)\]\.u_bin\.u_bank(\d)} $path -> port bank] } {
    set slot $bank
  } elseif { [regexp {g_bank\[(\d+)\]\.u_bank} $path -> visited] } {
    set port [expr {$visited / 2}]
    set slot [expr {2 + $visited % 2}]
  } else {
    utl::error FLW 910 "SRAM $name belongs to no bin or visited bank."
  }
  set partition_x [expr {$core_x0 + $west_area + ($port % 4) * $partition_pitch}]
  if { $port % 2 == 0 } {
    set group_x [expr {$partition_x + $partition_width - $group_width}]
  } else {
    set group_x $partition_x
  }
  set y [expr {$port < 4 ? $north_row_y : $south_row_y}]
  place_fixed $name [expr {$group_x + [lindex $slot_x $slot]}] $y [lindex $slot_orient $slot]
}
