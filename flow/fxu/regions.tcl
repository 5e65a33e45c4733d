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


