# Top clock balance: top registers with the lanes' registers, aclk with clk
#
# The tree builder balances the register tree against the macro tree, whose
# sinks are the lanes and the clock gates, with a chain of delay buffers at
# the register root. On the top that left the top's registers about 190 ps
# after the lanes' own registers, and aclk, a separate tree, 630 ps before
# clk. Both trees are synchronous and meet at the lane ports and in the
# register file, so the flow moves each root by whole buffers to the
# measured means at the slow corner.

proc balance_seconds {pin clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $times $clock slow]
}

proc balance_insertion {lib} {
  set text [read [open $lib]]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "clock: no $kind in $lib"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0 * 1e-12}]
}

# The chain of delay buffers that the tree builder put ahead of a root buffer
proc balance_chain {root} {
  set block [ord::get_db_block]
  set chain {}
  set inst [$block findInst $root]
  while {1} {
    set input ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set input [$term getNet] }
    }
    set driver ""
    foreach term [$input getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
    set chain [linsert $chain 0 $driver]
    set inst $driver
  }
  return $chain
}

# Take the last count buffers of a chain out
proc balance_shorten {chain count} {
  set keep [lrange $chain 0 end-$count]
  set drop [lrange $chain end-[expr {$count - 1}] end]
  set first [lindex $drop 0]
  set last [lindex $drop end]
  set input ""
  foreach term [$first getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set input [$term getNet] }
  }
  set output ""
  foreach term [$last getITerms] {
    if {[$term isOutputSignal]} { set output [$term getNet] }
  }
  foreach term [$output getITerms] {
    if {[$term getInst] ne $last} {
      $term disconnect
      $term connect $input
    }
  }
  foreach inst $drop {
    set net ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} { set net [$term getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Put count buffers between a clock port and everything it drove
proc balance_lengthen {port master count round} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found x y
  set loads [$net getITerms]
  set previous $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master clkdelay_${port}_${round}_$index]
    set output [odb::dbNet_create $block clkdelay_${port}_net_${round}_$index]
    $output setSigType CLOCK
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} { $term connect $previous }
      if {[$term isOutputSignal]} { $term connect $output }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous $output
  }
  foreach term $loads {
    $term disconnect
    $term connect $previous
  }
}

# The mean arrivals are measured as the port budgets count them. The clocks
# are those of the placed design's SDC. The full SDC is read once the trees
# are balanced, so that its port delays count from the final mean arrival.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Top registers against the lanes' registers. A buffer moves only the
# ungated registers, so the means are measured again after each change.
set insertion [balance_insertion $::env(LANE_VIEWS)/rdo_lane_slow.lib]
set step 17.5e-12
for {set round 0} {$round < 4} {incr round} {
  set lanes {}
  foreach cell [get_cells -filter "ref_name == rdo_lane" *] {
    set pin [get_pins [get_full_name $cell]/clk]
    lappend lanes [expr {[balance_seconds $pin clk] + $insertion}]
  }
  set lane_mean [expr {[tcl::mathop::+ {*}$lanes] / [llength $lanes]}]
  set top_mean [dict get [lindex [::clock_arrival::measure clk] 2] slow]
  set chain [balance_chain clkbuf_regs_0_clk]
  set remove [expr {min(int(round(($top_mean - $lane_mean) / $step)), [llength $chain])}]
  puts [format "clock: lanes' registers at %.1f ps, top's at %.1f ps, %d of %d delay buffers taken out" \
    [expr {$lane_mean * 1e12}] [expr {$top_mean * 1e12}] [expr {max($remove, 0)}] [llength $chain]]
  if {$remove <= 0} break
  balance_shorten $chain $remove
  estimate_parasitics -placement
}

# aclk against clk
for {set round 0} {$round < 4} {incr round} {
  set clk_mean [dict get [lindex [::clock_arrival::measure clk] 2] slow]
  set aclk_mean [dict get [lindex [::clock_arrival::measure aclk] 2] slow]
  set add [expr {int(round(($clk_mean - $aclk_mean) / $step))}]
  puts [format "clock: clk registers at %.1f ps, aclk registers at %.1f ps, %d delay buffers added to aclk" \
    [expr {$clk_mean * 1e12}] [expr {$aclk_mean * 1e12}] [expr {max($add, 0)}]]
  if {$add <= 0} break
  balance_lengthen aclk [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $add $round
  estimate_parasitics -placement
}
global_connect
