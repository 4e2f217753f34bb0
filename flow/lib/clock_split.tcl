# Clock leaves whose sinks see more than the limit (ps, at any loaded
# corner). Their driver's own slew was 46 ps where its sinks read up to
# 118 ps at TT (lane run 10e): the wire, not the driver, sets it, so a larger
# driver does not cure it (108 ps with BUFx16f). The sinks on the side of the
# driver with the farthest one get a buffer of the driver's cell at their
# centre, which halves the wire that each net spans.
proc clock_split { limit prefix } {
  set nets [dict create]
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    if { [get_property $pin slew_max] > $limit } {
      set net [get_nets -quiet -of_objects $pin]
      if { $net ne "" } {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set split 0
  dict for {name net} $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      utl::warn FLW 966 "clock net $name has no single cell driver, left as it is"
      continue
    }
    set dinst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] - dx dy
    set sides {left {} right {}}
    set reach {left 0 right 0}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if { [get_property $pin lib_pin_name] ne "CLK" } {
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
      set side [expr { $x < $dx ? "left" : "right" }]
      dict lappend sides $side [list $pin $x $y]
      set far [expr { abs($x - $dx) + abs($y - $dy) }]
      if { $far > [dict get $reach $side] } {
        dict set reach $side $far
      }
    }
    set side [expr { [dict get $reach left] > [dict get $reach right] ? "left" : "right" }]
    set loads [dict get $sides $side]
    set cell [[$dinst getMaster] getName]
    # A far side of one sink gets a buffer halfway along, which halves the
    # wire that each of the two nets spans: lane run 12 kept one such sink
    # at 160.5 ps at TT in sign-off.
    if { [llength $loads] == 1 } {
      lassign [lindex $loads 0] pin x y
      set x [expr { ($dx + $x) / 2.0 / $dbu }]
      set y [expr { ($dy + $y) / 2.0 / $dbu }]
      insert_buffer -load_pins [list $pin] -buffer_cell $cell -location [list $x $y] \
        -buffer_name ${prefix}_clksplit_$split -net_name ${prefix}_clksplit_net_$split
      utl::info FLW 967 "clock net $name has one sink on its far side, buffered by a $cell at ([format %.1f $x], [format %.1f $y])"
      incr split
      continue
    }
    set sx 0
    set sy 0
    set pins {}
    foreach load $loads {
      lassign $load pin x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
      lappend pins $pin
    }
    set x [expr { $sx / double([llength $loads]) / $dbu }]
    set y [expr { $sy / double([llength $loads]) / $dbu }]
    insert_buffer -load_pins $pins -buffer_cell $cell -location [list $x $y] \
      -buffer_name ${prefix}_clksplit_$split -net_name ${prefix}_clksplit_net_$split
    utl::info FLW 968 "clock net $name split, [llength $loads] sinks to a $cell at ([format %.1f $x], [format %.1f $y])"
    incr split
  }
  utl::info FLW 969 "$split clock nets split"
  return $split
}
