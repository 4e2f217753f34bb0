# Scan chains stitched again after the clock tree
source $::env(FLOW_LIB)/scan.tcl

# net that feeds a chain from its scan_in port, past the port's buffers
proc scan_chain_input { name } {
  set net [scan_port_net $name]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# leaf clock nets in placement order, and each net's registers in
# placement order within it
proc scan_leaf_order { flops band } {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set band_dbu [expr { round($band * [[scan_block] getDbUnitsPerMicron]) }]
  set keyed {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr { $sum_x / [llength $members] }]
    set y [expr { $sum_y / [llength $members] }]
    set row [expr { int($y / $band_dbu) }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $net $members]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered {*}[scan_order [lindex $item 3] $band]
  }
  return [list [dict size $groups] $ordered]
}

# Stitch the chains again once the tree is built, leaf net by leaf net.
# Stitched in placement order alone, most links joined registers on
# different leaves, and the skew between them cost 13,646 hold buffers in
# lane run 10. Within a leaf the registers share one clock edge.
proc scan_restitch { chains band } {
  set block [scan_block]
  set by_clock {}
  foreach flop [scan_flops] {
    dict lappend by_clock [scan_clock_root [$flop findITerm CLK]] $flop
  }
  foreach {clock ports} $chains {
    if { ![dict exists $by_clock $clock] } {
      utl::error FLW 909 "no scan flop on clock $clock"
    }
    lassign [scan_leaf_order [dict get $by_clock $clock] $band] leaves ordered
    dict unset by_clock $clock
    set total [llength $ordered]
    set parts [llength $ports]
    for { set chain 0 } { $chain < $parts } { incr chain } {
      lassign [lindex $ports $chain] port_in port_out
      set first [expr { $chain * $total / $parts }]
      set last [expr { ($chain + 1) * $total / $parts - 1 }]
      set net [scan_chain_input $port_in]
      foreach flop [lrange $ordered $first $last] {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $net
        set net [[$flop findITerm QN] getNet]
      }
      set buffer [$block findInst "${port_out}_buffer"]
      if { $buffer == "NULL" } {
        utl::error FLW 910 "no buffer drives $port_out"
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      utl::info FLW 911 "chain $port_in to $port_out: [expr { $last - $first + 1 }] flops on $clock, restitched over $leaves leaf nets"
    }
  }
  dict for {clock flops} $by_clock {
    utl::error FLW 912 "[llength $flops] scan flops on $clock are in no chain"
  }

  # buffers that fed only scan inputs
  set removed 0
  foreach inst [$block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output == "NULL" || [$output getBTermCount] > 0 } {
      continue
    }
    set loads 0
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  utl::info FLW 913 "$removed buffers without a load removed"
}
