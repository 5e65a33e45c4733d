# -----------------------------------------------------------------------------
# regions.tcl  West-end region for the fabric and APB clock domains
# -----------------------------------------------------------------------------

# The fclk sides of the ingress and egress FIFOs meet the fabric pins on the
# west edge within 458 ps of their 375-ps budget, and the APB registers meet
# theirs there too. Left to the placer, the egress FIFOs of the east streams
# drifted toward their banks, up to 300 um from their pins. Every register
# clocked by fclk or aclk is therefore kept in the west area. The xclk sides
# of the FIFOs stay free to lie toward the spine, since the crossings between
# them carry no single-cycle path.

# The region ends at the west edge of the partitions. Reaching on to the
# first SRAM group spread the registers away from their pins and doubled
# the worst fclk path.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set region_east [$core xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fxu_port" } {
    set region_east [expr {min($region_east, [[$inst getBBox] xMin])}]
  }
}

set region [odb::dbRegion_create $block west_end]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] $region_east [$core yMax]
set group [odb::dbGroup_create $region west_end]

set members 0
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if { "fclk" ni $clocks && "aclk" ni $clocks } {
    continue
  }
  $group addInst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  incr members
}
utl::info FLW 911 "Region west_end holds $members registers and clock gates."
