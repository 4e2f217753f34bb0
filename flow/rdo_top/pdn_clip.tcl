# Keep the grid inside the die
#
# pdngen lets stripes and their pins run 9 nm past the edge of the grid's
# area, which here is the die, so about 700 supply shapes of the top lay
# outside its outline (GRT-0041 in top run 4). Each such shape is cut back
# to the die's bounding box; a cut that would leave it narrower than its
# layer's minimum width is an error. ORFS sources this hook inside a
# procedure, so the die's edges are global.
set block [ord::get_db_block]
set die [$block getDieArea]
set ::die_lx [$die xMin]
set ::die_ly [$die yMin]
set ::die_ux [$die xMax]
set ::die_uy [$die yMax]

proc clip_outside { x1 y1 x2 y2 } {
  global die_lx die_ly die_ux die_uy
  return [list [expr { max($x1, $die_lx) }] [expr { max($y1, $die_ly) }] \
    [expr { min($x2, $die_ux) }] [expr { min($y2, $die_uy) }]]
}

proc is_outside { box } {
  global die_lx die_ly die_ux die_uy
  return [expr { [$box xMin] < $die_lx || [$box yMin] < $die_ly \
    || [$box xMax] > $die_ux || [$box yMax] > $die_uy }]
}

set wires 0
set pins 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        if { [is_outside $box] } {
          utl::error FLW 940 "via of [$net getName] at ([$box xMin], [$box yMin]) lies outside the die"
        }
        continue
      }
      if { ![is_outside $box] } {
        continue
      }
      set layer [$box getTechLayer]
      lassign [clip_outside [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if { min($x2 - $x1, $y2 - $y1) < [$layer getMinWidth] } {
        utl::error FLW 941 "[$net getName] on [$layer getName] at ($x1, $y1) would be cut below its minimum width"
      }
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $type
      incr wires
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { ![is_outside $box] } {
        continue
      }
      set layer [$box getTechLayer]
      lassign [clip_outside [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
      incr pins
    }
  }
}
utl::info FLW 942 "grid kept inside the die: $wires wires and $pins pin shapes cut back"
