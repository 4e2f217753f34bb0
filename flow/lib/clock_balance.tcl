# Top clock balance: lanes' registers with the top's, aclk with clk
#
# The tree builder balances the register tree against its macro tree, whose
# sinks are the lanes and the clock gates, with a chain of delay buffers at
# the register root. It counts a lane's insertion delay as the view's
# largest, which left the lanes' registers on average 75 ps ahead of the
# top's, and it builds aclk as a separate tree, 580 ps ahead of clk. Both
# clocks are synchronous and meet at the lane ports and in the register
# file. The flow delays each lane's clock pin and aclk's root by whole
# buffers until the means at the slow corner agree. The top's own gated and
# ungated registers keep the balance that the tree builder gave them.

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

# Buffers to add for a gap. A buffer that drives a long wire is slower than
# the step, so each round closes about two thirds of the gap, and the last
# rounds one buffer at a time, to avoid going past the mean.
proc balance_count {gap step} {
  if {$gap < $step / 2} { return 0 }
  return [expr {max(1, int(0.65 * $gap / $step))}]
}

# Put count buffers ahead of one clock pin, beside the buffer that drives it
proc balance_delay_pin {iterm master count name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  if {$driver eq ""} { error "clock: [$net getName] has no driving cell" }
  lassign [$driver getLocation] x y
  set previous $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    set output [odb::dbNet_create $block ${name}_net_$index]
    $output setSigType CLOCK
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} { $term connect $previous }
      if {[$term isOutputSignal]} { $term connect $output }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous $output
  }
  $iterm disconnect
  $iterm connect $previous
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

# Lanes' registers against the top's, lane by lane
set insertion [balance_insertion $::env(LANE_VIEWS)/rdo_lane_slow.lib]
set step 17.5e-12
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
for {set round 0} {$round < 6} {incr round} {
  set top_mean [dict get [lindex [::clock_arrival::measure clk] 2] slow]
  set added 0
  foreach cell [get_cells -filter "ref_name == rdo_lane" *] {
    set name [get_full_name $cell]
    set lane [expr {[balance_seconds [get_pins $name/clk] clk] + $insertion}]
    set add [balance_count [expr {$top_mean - $lane}] $step]
    puts [format "clock: %s registers at %.1f ps, top's at %.1f ps, %d delay buffers added" \
      $name [expr {$lane * 1e12}] [expr {$top_mean * 1e12}] [expr {max($add, 0)}]]
    if {$add > 0} {
      set iterm [[[ord::get_db_block] findInst $name] findITerm clk]
      balance_delay_pin $iterm $buffer_master $add clkdelay_${name}_$round
      incr added
    }
  }
  if {!$added} break
  estimate_parasitics -placement
}

# aclk against clk
for {set round 0} {$round < 6} {incr round} {
  set clk_mean [dict get [lindex [::clock_arrival::measure clk] 2] slow]
  set aclk_mean [dict get [lindex [::clock_arrival::measure aclk] 2] slow]
  set add [balance_count [expr {$clk_mean - $aclk_mean}] $step]
  puts [format "clock: clk registers at %.1f ps, aclk registers at %.1f ps, %d delay buffers added to aclk" \
    [expr {$clk_mean * 1e12}] [expr {$aclk_mean * 1e12}] [expr {max($add, 0)}]]
  if {$add <= 0} break
  balance_lengthen aclk $buffer_master $add $round
  estimate_parasitics -placement
}
global_connect
