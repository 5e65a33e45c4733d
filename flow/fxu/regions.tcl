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

# The region is a band along the west edge. The detailed placer keeps every
# cell outside the group out of it, the port buffers and the repair buffers
# of these paths included, so the band is kept narrow: such a cell then
# stands at most its width away from its pin. Across the whole west area
# the buffers stood on its far side, and each fabric path crossed the area
# twice. The band holds the FIFOs' fclk sides and the APB registers at
# about a third of its area.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set band_width [ord::microns_to_dbu 25.92]

set region [odb::dbRegion_create $block west_end]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$core xMin] + $band_width}] [$core yMax]
set group [odb::dbGroup_create $region west_end]

# Registers and clock gates of fclk and aclk
# Synchronizer first stages take their data from the other clock, so the
# logic in front of them is not followed.
set members   [dict create]
set endpoints {}
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if { "fclk" ni $clocks && "aclk" ni $clocks } {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  dict set members $name [sta::sta_to_db_inst $cell]
  if { [string match *stage1_q* $name] } {
    continue
  }
  foreach input {D ENA} {
    set data_pin [get_pins -quiet $name/$input]
    if { [llength $data_pin] } {
      lappend endpoints $data_pin
    }
  }
}
set registers [dict size $members]

# Logic between them and the pins
# The gates in front of these registers and behind them up to the pins join
# the group too. Kept out, every gate stood east of the region, and each
# fabric path crossed the west area twice. A gate that also drives xclk
# registers, such as the xclk reset into a synchronizer, stays free, since
# its other loads lie along the spine.
proc drives_other_registers { inst members } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set load_inst [$load getInst]
      if { [dict exists $members [$load_inst getName]] } {
        continue
      }
      if { [[$load_inst getMaster] isSequential] || [[$load_inst getMaster] isBlock] } {
        if { ![string match *stage1_q* [$load_inst getName]] } {
          return 1
        }
      }
    }
  }
  return 0
}

set fabric_outputs [get_ports {src_ready[*] ret_valid[*] ret_keep[*] ret_id[*] apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set fabric_inputs  [get_ports {src_valid[*] src_keep[*] src_id[*] ret_ready[*] apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set cone [concat [get_fanin -to [concat $endpoints $fabric_outputs] -only_cells] \
                 [get_fanout -from $fabric_inputs -only_cells]]
set gates [dict create]
foreach cell $cone {
  set name [get_full_name $cell]
  if { $name eq "" || [dict exists $members $name] } {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isSequential] } {
    continue
  }
  dict set gates $name $inst
}

set free 0
dict for { name inst } $gates {
  if { [drives_other_registers $inst $members] } {
    incr free
    continue
  }
  dict set members $name $inst
}

dict for { name inst } $members {
  $group addInst $inst
}
utl::info FLW 911 "Region west_end holds $registers registers and clock gates and [expr {[dict size $members] - $registers}] gates; $free gates that also drive xclk registers stay free."


# -----------------------------------------------------------------------------
# Mid-spine registers of the far columns
# -----------------------------------------------------------------------------
# The spine registers of the far columns (2 and 3 in each row) cut the path
# between the west end and their SRAM groups in two. A register between two
# far points costs the same wire anywhere on the line between them, and the
# placer left them at one end, so the other hop ran 400 um in one cycle.
# They are therefore placed here, in the centre channel halfway between the
# west area and the column's SRAM group, and kept there as FIRM cells. A
# region would not serve: the repair adds the buffers on a register's output
# to its group, and the detailed placer then dragged them into the region
# from up to 350 um away.
set core_x0 [ord::dbu_to_microns [$core xMin]]
set west_edge [expr {$core_x0 + 110.16}]
set group_width [expr {4 * 16.72 + 2 * 10.0}]
set block_width 12.0

set ram_rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
    lappend ram_rows [[$inst getBBox] yMin]
  }
}
set ram_rows [lsort -integer -unique $ram_rows]
set channel_y0 [expr {[lindex $ram_rows 0] + [ord::microns_to_dbu 86.0]}]
set channel_y1 [expr {[lindex $ram_rows end] - [ord::microns_to_dbu 2.0]}]

set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $channel_y0 && [$box yMax] <= $channel_y1 } {
    lappend channel_rows $row
  }
}
set channel_rows [lsort -command { apply { { a b } { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} } } } $channel_rows]

# The egress return stages get a block of their own, west of the middle.
# Their second hop ends at the west end, where the xclk tree arrives about
# 90 ps before it does at mid-spine, and on the routed layout of run
# top-route-4 that hop missed by up to 66 ps while the hop into the stage
# had 66 to 93 ps to spare. At about 1.3 ps/um of buffered wire the shifts
# below even the two hops out, and keep the blocks of both columns apart.
array set return_shift {2 25.0 3 61.4}

# Rows are filled from the middle row outward, each from the block's west
# end, on the row's own site grid and orientation.
set row_order {}
set centre_row [expr {[llength $channel_rows] / 2}]
for { set step 0 } { $step < [llength $channel_rows] } { incr step } {
  set index [expr {$centre_row + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
  if { $index >= 0 && $index < [llength $channel_rows] } {
    lappend row_order [lindex $channel_rows $index]
  }
}

proc place_block { insts middle width rows } {
  set block_x0 [ord::microns_to_dbu [expr {$middle - $width / 2}]]
  set block_x1 [ord::microns_to_dbu [expr {$middle + $width / 2}]]
  set placed 0
  foreach row $rows {
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + (($block_x0 - $origin + $site_width - 1) / $site_width) * $site_width}]
    set y [[$row getBBox] yMin]
    while { $placed < [llength $insts] } {
      set inst [lindex $insts $placed]
      set inst_width [[$inst getMaster] getWidth]
      if { $x + $inst_width > $block_x1 } {
        break
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + $inst_width}]
      incr placed
    }
  }
  return $placed
}

foreach column {2 3} {
  set partition_x [expr {$west_edge + $column * 152.064}]
  if { $column % 2 == 0 } {
    set group_x [expr {$partition_x + 142.02 - $group_width}]
  } else {
    set group_x $partition_x
  }
  set middle [expr {($west_edge + $group_x + $group_width / 2) / 2}]
  set return_middle [expr {$middle - $return_shift($column)}]

  set south [expr {$column + 4}]
  set pattern "^(g_bin\\\[($column|$south)\\\]\\.g_far\\.u_(spine|room)_stage|g_egress\\\[($column|$south)\\\]\\.g_far|g_config\\\[$column\\\]\\.g_far)\\."
  set return_pattern "^g_egress\\\[($column|$south)\\\]\\.g_far\\.u_return_stage\\."
  set stage_insts {}
  set return_insts {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { ![regexp $pattern $name] || ![[$inst getMaster] isSequential] } {
      continue
    }
    if { [regexp $return_pattern $name] } {
      lappend return_insts $inst
    } else {
      lappend stage_insts $inst
    }
  }

  foreach insts [list $stage_insts $return_insts] at [list $middle $return_middle] {
    set placed [place_block $insts $at $block_width $row_order]
    if { $placed < [llength $insts] } {
      utl::error FLW 913 "Column $column: only $placed of [llength $insts] mid-spine registers fit the centre channel at x [format %.1f $at] um."
    }
    utl::info FLW 912 "Column $column: $placed mid-spine registers placed at x [format %.1f $at] um."
  }
}
