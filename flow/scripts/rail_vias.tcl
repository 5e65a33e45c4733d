# -----------------------------------------------------------------------------
# rail_vias.tcl  M1 to M2 vias on rails that the grid left without
# -----------------------------------------------------------------------------

# Where an edge row meets the row pieces beside it, the grid lays the M1 to
# M2 via arrays on the edge row alone. The 109 um pieces at the west end of
# the top's four edge rows then hung on their M1 rails, which gave 29%
# static drop in sign-off (run signoff-7). Laid before placement, the
# missing arrays changed the placement and every later stage, so they are
# added to the routed layout instead. Each rail left without vias gets the
# array that the grid laid on a rail of the same extent one row further in.
# The array's metal lies within the rail, so only its cuts are new, and no
# signal cut may lie within the cut spacing of them.

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set cut_spacing [[$tech findLayer V1] getSpacing]

# -----------------------------------------------------------------------------
# Rails without vias
# -----------------------------------------------------------------------------
set new_vias {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  set rails {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M1"} {
          lappend vias $box
        }
      } elseif {[[$box getTechLayer] getName] eq "M1"} {
        lappend rails [list $swire $box]
      }
    }
  }

  foreach rail $rails {
    lassign $rail swire box
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set covered 0
    foreach via $vias {
      lassign [$via getViaXY] via_x via_y
      if {$via_y == $y && [$via xMin] >= [$box xMin] && [$via xMax] <= [$box xMax]} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    set model ""
    foreach via $vias {
      if {[$via xMin] >= [$box xMin] && [$via xMax] <= [$box xMax] &&
          [$via xMin] - [$box xMin] < 100 && [$box xMax] - [$via xMax] < 100} {
        set model $via
        break
      }
    }
    if {$model eq ""} {
      error "rail_vias: no via array fits the $net_name rail at y [ord::dbu_to_microns $y] um"
    }
    lassign [$model getViaXY] x
    lappend new_vias [list $swire [$model getBlockVia] $x $y [$model getWireShapeType] \
                        [$model xMin] [$model xMax] $net_name]
  }
}

# -----------------------------------------------------------------------------
# Signal cuts near the new arrays
# -----------------------------------------------------------------------------
# Cells in the rows beside each new array are the only ones with M1 pins
# there, so only their nets are searched.
set conflicts 0
set reach [expr {9 + $cut_spacing + 9}]
set near [dict create]
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  foreach entry $new_vias {
    lassign $entry swire via x y type x0 x1 net_name
    if {[$bbox yMax] >= $y - 300 && [$bbox yMin] <= $y + 300 && [$bbox xMax] >= $x0 && [$bbox xMin] <= $x1} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          dict set near [$net getName] $net
        }
      }
      break
    }
  }
}

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
dict for {name net} $near {
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      continue
    }
    set cut_via [$shape getTechVia]
    if {$cut_via eq "NULL"} {
      set cut_via [$shape getVia]
    }
    if {$cut_via eq "NULL" || [[$cut_via getBottomLayer] getName] ne "M1"} {
      continue
    }
    set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
    foreach entry $new_vias {
      lassign $entry swire via x y type x0 x1 net_name
      if {abs($cy - $y) < $reach && [$shape xMax] >= $x0 && [$shape xMin] <= $x1} {
        puts "ECO conflict: $name has an M1 to M2 via at [$shape xMin] [$shape yMin] near the $net_name rail at y $y"
        incr conflicts
      }
    }
  }
}
puts "ECO [dict size $near] nets searched for signal cuts near the new arrays"
if {$conflicts > 0} {
  error "rail_vias: $conflicts signal vias lie too near the new arrays"
}

# -----------------------------------------------------------------------------
# Arrays
# -----------------------------------------------------------------------------
foreach entry $new_vias {
  lassign $entry swire via x y type x0 x1 net_name
  odb::dbSBox_create $swire $via $x $y $type
  puts [format "ECO %s M1 to M2 array %s at y %.3f um, x %.3f to %.3f um" $net_name [$via getName] \
          [ord::dbu_to_microns $y] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1]]
}
puts "ECO [llength $new_vias] via arrays added"

write_db $::env(ECO_OUTPUT)
