# Scan insertion on the database

proc scan_block {} {
  return [ord::get_db_block]
}

proc scan_enable_net {} {
  set bterm [[scan_block] findBTerm scan_en]
  if { $bterm == "NULL" } {
    utl::error FLW 901 "the design has no scan_en port"
  }
  return [$bterm getNet]
}

# Yosys maps every register to DFFHQN, since DFFHQx4 is dont_use. Each one
# becomes the SDFH of the same drive and Vt, whose QN with SE low is the same
# function. SE goes to scan_en now, and SI is joined when the chains are
# stitched after global placement.
proc scan_replace_flops {} {
  set block [scan_block]
  set db [ord::get_db]
  set enable [scan_enable_net]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt] } {
      continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    if { $scan_master == "NULL" } {
      utl::error FLW 902 "no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr count
  }
  utl::info FLW 903 "$count flops replaced by scan flops"
  return $count
}

# Yosys ties each clock gate's SE low. It goes to scan_en instead, so that
# shift mode opens every gate, and ties left without a load are removed.
# A clock gate whose enable synthesis reduced to a tie-high gates nothing, and
# the timer passes no edge through an ICG with ENA held at 1, which leaves its
# registers unclocked. Such gates are removed and their loads moved to the
# ungated clock.
proc scan_remove_open_clock_gates {} {
  set block [scan_block]
  set count 0
  set ties {}
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set enable [[$inst findITerm ENA] getNet]
    set held 0
    if { $enable != "NULL" } {
      foreach iterm [$enable getITerms] {
        if { [$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]] } {
          set held 1
        }
      }
    }
    if { !$held } {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
      if { [$iterm getInst] != $inst } {
        $iterm disconnect
        $iterm connect $clock
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $gated
    lappend ties $enable
    incr count
  }
  foreach net [lsort -unique $ties] {
    scan_remove_unloaded_tie $net
  }
  utl::info FLW 905 "$count clock gates with a tied-high enable removed"
  return $count
}

proc scan_join_clock_gates {} {
  set block [scan_block]
  set enable [scan_enable_net]
  set count 0
  set ties {}
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set test [$inst findITerm SE]
    set old [$test getNet]
    if { $old == $enable } {
      continue
    }
    if { $old != "NULL" } {
      $test disconnect
      lappend ties $old
    }
    $test connect $enable
    incr count
  }
  foreach net [lsort -unique $ties] {
    scan_remove_unloaded_tie $net
  }
  utl::info FLW 904 "$count clock gates joined to scan_en"
  return $count
}

proc scan_remove_unloaded_tie { net } {
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && [$net getBTermCount] == 0 } {
    if { $driver != "" && [string match TIE* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

# clock port behind a clock pin
proc scan_clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate getIoType] eq "OUTPUT" } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if { $input != "NULL" } {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[scan_block] getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}

# placement order, in bands snaking east and west
proc scan_order { flops band } {
  set band [expr { round($band * [[scan_block] getDbUnitsPerMicron]) }]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr { int($y / $band) }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along [$flop getName] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc scan_port_net { name } {
  set block [scan_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 905 "no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A chain ends in a buffer that drives its scan_out port in place of the tie
# from the RTL.
proc scan_drive_output { name from_net near } {
  set block [scan_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if { $old != "NULL" } {
    $bterm disconnect
    scan_remove_unloaded_tie $old
  }
  set net [odb::dbNet_create $block "${name}_chain"]
  $bterm connect $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "${name}_buffer"]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $net
  lassign [$near getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Stitch chains by placement. For each clock port in chains, its registers are
# shared out in placement order over the listed {scan_in scan_out} pairs.
proc scan_stitch { chains band } {
  set by_clock {}
  foreach flop [scan_flops] {
    dict lappend by_clock [scan_clock_root [$flop findITerm CLK]] $flop
  }
  foreach {clock ports} $chains {
    if { ![dict exists $by_clock $clock] } {
      utl::error FLW 906 "no scan flop on clock $clock"
    }
    set ordered [scan_order [dict get $by_clock $clock] $band]
    dict unset by_clock $clock
    set total [llength $ordered]
    set parts [llength $ports]
    for { set chain 0 } { $chain < $parts } { incr chain } {
      lassign [lindex $ports $chain] port_in port_out
      set first [expr { $chain * $total / $parts }]
      set last [expr { ($chain + 1) * $total / $parts - 1 }]
      set net [scan_port_net $port_in]
      foreach flop [lrange $ordered $first $last] {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if { $net == "NULL" } {
          set net [odb::dbNet_create [scan_block] "[$flop getName]_scan"]
          [$flop findITerm QN] connect $net
        }
      }
      scan_drive_output $port_out $net [lindex $ordered $last]
      utl::info FLW 907 "chain $port_in to $port_out: [expr { $last - $first + 1 }] flops on $clock"
    }
  }
  dict for {clock flops} $by_clock {
    utl::error FLW 908 "[llength $flops] scan flops on $clock are in no chain"
  }
}
