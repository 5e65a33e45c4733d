# -----------------------------------------------------------------------------
# pdn.tcl  Top power grid from M1 rails to M9 pins
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Edge rows
# -----------------------------------------------------------------------------
# The tap step drops row pieces under 14 um beside a macro, and with them the
# two rows between each partition and the core edge. They are made again
# here, with taps 25 um apart, before the rails are laid. The partitions then
# keep their halo at the sides alone, so that the placer may use these rows,
# since their other rows already end 2 um away.
set block      [ord::get_db_block]
set core       [$block getCoreArea]
set row_height [ord::microns_to_dbu 0.27]
set edge_rows  2
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_pitch  [ord::microns_to_dbu 24.948]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fxu_port" } {
    continue
  }
  set box    [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set side   [[$inst getHalo] xMin]
  odb::dbBox_destroy [$inst getHalo]
  odb::dbBox_create $inst $side 0 $side 0
  for { set index 0 } { $index < $edge_rows } { incr index } {
    if { [$inst getOrient] eq "R0" } {
      set y [expr {[$core yMax] - ($index + 1) * $row_height}]
    } else {
      set y [expr {[$core yMin] + $index * $row_height}]
    }

    # Gap left in this row under the partition
    set left  [$core xMin]
    set right [$core xMax]
    set model ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if { [$row_box yMin] != $y } {
        continue
      }
      set model $row
      if { [$row_box xMax] <= $centre } {
        set left [expr {max($left, [$row_box xMax])}]
      } elseif { [$row_box xMin] >= $centre } {
        set right [expr {min($right, [$row_box xMin])}]
      }
    }
    if { $model eq "" } {
      utl::error FLW 920 "No row at the core edge beside [$inst getName]."
    }
    set site  [$model getSite]
    set sites [expr {($right - $left) / [$site getWidth]}]
    odb::dbRow_create $block "EDGE_[$inst getName]_$index" $site $left $y \
      [$model getOrient] HORIZONTAL $sites [$site getWidth]

    # Taps, staggered by half a pitch from one row to the next
    set step  [$site getWidth]
    set first [expr {$left + ($index % 2) * $tap_pitch / 2}]
    set count 0
    for { set x $first } { $x + [$tap_master getWidth] <= $right } { incr x $tap_pitch } {
      set tap [odb::dbInst_create $block $tap_master "TAP_EDGE_[$inst getName]_${index}_$count"]
      $tap setOrient [$model getOrient]
      $tap setLocation [expr {$left + (($x - $left) / $step) * $step}] $y
      $tap setPlacementStatus FIRM
      incr count
    }
  }
}

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M7 straps run in pairs in the free 20 um of each 30-um period of the
# mesh-link bands (see routing.tcl), so that the reserved third stays clear
# of power. M7 carries the current between M8 straps, so M8 and M9 are laid
# at 20 um, which shortens every M7 and M8 run to a quarter of its drop.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
# The edge rows get a narrow M6 pair of their own, since the 10.8-um pitch
# leaves them none.
add_pdn_stripe -grid core -layer M6 -width 0.16  -spacing 0.096 -pitch 317.79 -offset 0.06 -number_of_straps 2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 30.0 -offset 3.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 30.0 -offset 13.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 20.0 -offset 5.0

# The kit's default via arrays above M5 break the cut spacing rules, so the
# cut pitch is given for M6 to M7 and M8 to M9.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their M5 straps are the supply pins, met by the top's M6 straps. The grid
# keeps no halo above and below them, where the edge rows touch them.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells fxu_port -halo {1.0 0.0 1.0 0.0}
add_pdn_connect -grid partition -layers {M5 M6}

# SRAMs
# The SRAM supply pins run along M4; M5 straps over each macro meet them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
