# Applies an ECO's flavor swaps to the routed database, in a session of its
# own (see flow/lib/eco.tcl). Read before this: the routed database, and
# the lists renames (old name, new name) and swaps (instance, master), and
# output, the database to write. A swap keeps the footprint and the pins,
# so every wire stays as routed.
set db [ord::get_db]
set block [ord::get_db_block]

foreach {old new} $renames {
  set object [$block findInst $old]
  if { $object eq "NULL" } {
    set object [$block findNet $old]
  }
  if { $object eq "NULL" } {
    utl::error FLW 960 "eco swaps: $old not found"
  }
  $object rename $new
}

foreach {name master} $swaps {
  set inst [$block findInst $name]
  set lib_master [$db findMaster $master]
  if { $inst eq "NULL" || $lib_master eq "NULL" } {
    utl::error FLW 961 "eco swaps: $name or $master not found"
  }
  if { [[$inst getMaster] getWidth] != [$lib_master getWidth] } {
    utl::error FLW 962 "eco swaps: $master does not fit the place of $name"
  }
  if { ![$inst swapMaster $lib_master] } {
    utl::error FLW 963 "eco swaps: $name could not take $master"
  }
}

# Every signal net with two pins or more keeps a wire.
set open {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [$net getWire] eq "NULL" } {
    lappend open [$net getName]
  }
}
if { [llength $open] > 0 } {
  utl::error FLW 964 "eco swaps: [llength $open] nets without wires, first [lindex $open 0]"
}
utl::info FLW 965 "eco swaps: [expr { [llength $swaps] / 2 }] cells swapped, every signal net routed"
write_db $output
