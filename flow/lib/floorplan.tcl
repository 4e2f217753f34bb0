# Floorplan helpers

proc fp_block {} {
  return [ord::get_db_block]
}

proc fp_dbu { microns } {
  return [expr { round($microns * [[fp_block] getDbUnitsPerMicron]) }]
}

proc fp_um { dbu } {
  return [expr { double($dbu) / [[fp_block] getDbUnitsPerMicron] }]
}

# boxes in microns
proc fp_core {} {
  set core [[fp_block] getCoreArea]
  return [list [fp_um [$core xMin]] [fp_um [$core yMin]] [fp_um [$core xMax]] [fp_um [$core yMax]]]
}

proc fp_die {} {
  set die [[fp_block] getDieArea]
  return [list [fp_um [$die xMin]] [fp_um [$die yMin]] [fp_um [$die xMax]] [fp_um [$die yMax]]]
}

# The one macro of the given master whose path holds the given instance name,
# e.g. fp_find_macro fakeram_256x64 u_lv0 finds u_lvbuf/u_lv0/u_macro.
proc fp_find_macro { master name } {
  set found {}
  foreach inst [[fp_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    if { [regexp "(^|\[/.\])${name}(\[/.\]|$)" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 911 "expected one $master named $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc fp_size { inst } {
  set master [$inst getMaster]
  return [list [fp_um [$master getWidth]] [fp_um [$master getHeight]]]
}

# Stack macros in a column at x (um), upward from y or downward from y, with
# the given gap between them, fixed in the given orientation. Each macro's y
# is rounded away from the start to the M4 pitch, which puts its left-edge
# pins on tracks, and x is kept as given, so that no sliver of a row is left
# beside it.
proc fp_stack { insts x y direction gap orient } {
  foreach inst $insts {
    lassign [fp_size $inst] width height
    if { $direction eq "down" } {
      set y [expr { floor(($y - $height) / 0.048 + 1e-6) * 0.048 }]
    } else {
      set y [expr { ceil($y / 0.048 - 1e-6) * 0.048 }]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    if { $direction eq "down" } {
      set y [expr { $y - $gap }]
    } else {
      set y [expr { $y + $height + $gap }]
    }
  }
}

proc fp_snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-6) * $grid }]
}

# ports matching the prefixes, by prefix, name and bit
proc fp_ports_in_order { prefixes } {
  set keyed {}
  foreach bterm [[fp_block] getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set rank -1
    for { set i 0 } { $i < [llength $prefixes] } { incr i } {
      if { [string match "[lindex $prefixes $i]*" $name] } {
        set rank $i
        break
      }
    }
    if { $rank < 0 } {
      continue
    }
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    lappend keyed [list $rank $name $bit [$bterm getName]]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# pin layer tracks: offset and pitch
set ::fp_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}

# Place pins on every second track of one layer, along the outline edge at
# the given coordinate, from start towards end. The side is the way the edge
# faces, so the inner edges of the notch work as well as the die's own
# (place_pin would move them to the bounding box). Returns the pins that did
# not fit.
proc fp_pins_along { pins layer side edge start end } {
  set block [fp_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lassign [dict get $::fp_tracks $layer] offset pitch
  set half [expr { [fp_um [$tech_layer getWidth]] / 2.0 }]
  set length 0.192
  set step [expr { 2 * $pitch * ($end >= $start ? 1 : -1) }]
  set position [expr { $offset + round(($start - $offset) / $pitch) * $pitch }]
  set placed 0
  foreach pin $pins {
    if { ($step > 0 && $position > $end) || ($step < 0 && $position < $end) } {
      break
    }
    switch $side {
      west { set box [list $edge [expr { $position - $half }] [expr { $edge + $length }] [expr { $position + $half }]] }
      east { set box [list [expr { $edge - $length }] [expr { $position - $half }] $edge [expr { $position + $half }]] }
      south { set box [list [expr { $position - $half }] $edge [expr { $position + $half }] [expr { $edge + $length }]] }
      north { set box [list [expr { $position - $half }] [expr { $edge - $length }] [expr { $position + $half }] $edge] }
    }
    set bterm [$block findBTerm $pin]
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tech_layer {*}[lmap value $box { fp_dbu $value }]
    $bpin setPlacementStatus FIRM
    set position [expr { $position + $step }]
    incr placed
  }
  return [lrange $pins $placed end]
}

# every signal port has a pin
proc fp_check_pins {} {
  set missing {}
  foreach bterm [[fp_block] getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0 } {
      lappend missing [$bterm getName]
    }
  }
  if { [llength $missing] > 0 } {
    utl::error FLW 912 "[llength $missing] ports without a pin: [lrange $missing 0 5]"
  }
}

# hard placement keep-out
proc fp_keepout { lx ly ux uy } {
  return [odb::dbBlockage_create [fp_block] [fp_dbu $lx] [fp_dbu $ly] [fp_dbu $ux] [fp_dbu $uy]]
}
