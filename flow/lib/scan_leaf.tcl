# Scan chains stitched again after the clock tree
source $::env(FLOW_LIB)/scan.tcl

# An instance moved beside a port, inside the core. Detailed placement
# legalizes it afterwards.
proc scan_place_at_port { inst name } {
  set block [scan_block]
  lassign [[$block findBTerm $name] getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# net that feeds a chain from its scan_in port, past the port's buffers,
# which go beside the port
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
    scan_place_at_port $inst $name
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# Registers by leaf clock net, shared out over the chains. Each chain takes
# a horizontal stripe of leaves, from the top down, and snakes over an even
# number of bands in it from its west end, so that it starts and ends on the
# west side, where the ports are.
proc scan_leaf_chains { flops parts band } {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend keyed [list [expr { $sum_y / $count }] [expr { $sum_x / $count }] $net $members]
  }
  set keyed [lsort -integer -decreasing -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]

  # stripes of about equal register counts
  set total [llength $flops]
  set stripes [lrepeat $parts {}]
  set placed 0
  foreach item $keyed {
    set chain [expr { min($parts - 1, $placed * $parts / $total) }]
    lset stripes $chain [concat [lindex $stripes $chain] [list $item]]
    incr placed [llength [lindex $item 3]]
  }

  set band_dbu [expr { $band * [[scan_block] getDbUnitsPerMicron] }]
  set chains {}
  foreach stripe $stripes {
    set ys {}
    foreach item $stripe {
      lappend ys [lindex $item 0]
    }
    set top [tcl::mathfunc::max {*}$ys]
    set height [expr { $top - [tcl::mathfunc::min {*}$ys] }]
    set bands [expr { max(2, 2 * round($height / (2.0 * $band_dbu))) }]
    set band_height [expr { max(1.0, double($height) / $bands) }]
    set ordered {}
    foreach item $stripe {
      lassign $item y x net members
      set index [expr { min($bands - 1, int(($top - $y) / $band_height)) }]
      set along [expr { $index % 2 ? -$x : $x }]
      lappend ordered [list $index $along $net $members]
    }
    set flops_in_chain {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $ordered]]] {
      lappend flops_in_chain {*}[scan_order [lindex $item 3] $band]
    }
    lappend chains $flops_in_chain
  }
  return [list [dict size $groups] $chains]
}

# Stitch the chains again once the tree is built, leaf net by leaf net.
# Stitched in placement order alone, most links joined registers on
# different leaves, and the skew between them cost 13,646 hold buffers in
# lane run 10. Within a leaf the registers share one clock edge. A chain
# that ends far from the ports, or a port buffer left where the chain used
# to end, costs the scan ports most of their budget: lane 2's scan_out[0]
# came 1,138 ps after its clk pin in top run 14.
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
    set parts [llength $ports]
    lassign [scan_leaf_chains [dict get $by_clock $clock] $parts $band] leaves chains
    dict unset by_clock $clock
    for { set chain 0 } { $chain < $parts } { incr chain } {
      lassign [lindex $ports $chain] port_in port_out
      set members [lindex $chains $chain]
      set net [scan_chain_input $port_in]
      foreach flop $members {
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
      scan_place_at_port $buffer $port_out
      lassign [[lindex $members 0] getLocation] first_x first_y
      lassign [[lindex $members end] getLocation] last_x last_y
      set dbu [[scan_block] getDbUnitsPerMicron]
      utl::info FLW 911 [format "chain %s to %s: %d flops on %s over %d leaf nets, from (%.1f, %.1f) to (%.1f, %.1f) um" \
        $port_in $port_out [llength $members] $clock $leaves [expr { double($first_x) / $dbu }] [expr { double($first_y) / $dbu }] [expr { double($last_x) / $dbu }] [expr { double($last_y) / $dbu }]]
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
