# -----------------------------------------------------------------------------
# routing.tcl  M7 bands kept free for the chip mesh links
# -----------------------------------------------------------------------------

# A third of the M7 tracks over the whole die belongs to the chip's mesh
# links. They are blocked as evenly spaced vertical bands, 10 um in every
# 30 um, and the power straps on M7 run between them.

set block [ord::get_db_block]
set die   [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M7]

set band_pitch [ord::microns_to_dbu 30.0]
set band_width [ord::microns_to_dbu 10.0]
set band_start [ord::microns_to_dbu 20.0]

for { set x [expr {[$die xMin] + $band_start}] } { $x < [$die xMax] } { incr x $band_pitch } {
  set x1 [expr {min($x + $band_width, [$die xMax])}]
  odb::dbObstruction_create $block $layer $x [$die yMin] $x1 [$die yMax]
}
