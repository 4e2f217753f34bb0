# Top clock structure after the tree: lane drivers, then the top's roots
# delayed to the lanes' registers
#
# A lane's registers sit about 480 ps behind its clk pin at SS. Left on the
# tree, the lanes and the clock gates form the tree builder's macro tree,
# and the register tree is delayed to the lanes' largest insertion, which
# leaves the gated registers about 450 ps ahead of the ungated ones. The
# lanes are therefore taken off before the tree is built. After it, each
# lane's clk pin gets a buffer of its own on the clock port's net, as early
# as the floorplan allows, and the roots of the top's clk and aclk trees are
# delayed by whole buffers until, at the slow corner, the mean arrivals of
# the top's clk registers, its aclk registers and each lane's registers
# agree within one buffer. A lane that is still early gets buffers ahead of
# its own pin.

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
proc balance_lengthen {port master count round {skip {}}} {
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
    if {[[$term getInst] getName] in $skip} continue
    $term disconnect
    $term connect $previous
  }
}

# A buffer for each lane's clk pin on the clock port's net, at the point of
# the rows nearest the pin
proc balance_lane_drivers {port master pins} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set drivers {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach row [$block getRows] {
      set box [$row getBBox]
      set rx [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
      set ry [$box yMin]
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$distance < $best_distance} {
        set best [list $rx $ry]
        set best_distance $distance
      }
    }
    set name [[$iterm getInst] getName]
    set buffer [odb::dbInst_create $block $master clkbuf_$name]
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} { $term connect $net }
      if {[$term isOutputSignal]} { $term connect $output }
    }
    $iterm connect $output
    $buffer setLocation {*}$best
    $buffer setPlacementStatus PLACED
    lappend drivers clkbuf_$name
    puts [format "clock: %s driven from %s by a buffer %.1f um from its pin" $name $port [expr {$best_distance / 1000.0}]]
  }
  return $drivers
}

# One buffer in the rows nearest a clock port takes over everything the port
# drove. The port's own wire to the lane drivers, some 140 um each way, read
# 347.6 ps of slew at SS behind the port's driver (top sign-off 1). Every
# branch gets the same buffer, so the balance holds.
proc balance_port_buffer {port master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found x y
  set best ""
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rx [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set ry [$box yMin]
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best [list $rx $ry]
      set best_distance $distance
    }
  }
  set loads [$net getITerms]
  set buffer [odb::dbInst_create $block $master clkbuf_${port}_port]
  set output [odb::dbNet_create $block clknet_${port}_port]
  $output setSigType CLOCK
  foreach term $loads {
    $term disconnect
    $term connect $output
  }
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} { $term connect $net }
    if {[$term isOutputSignal]} { $term connect $output }
  }
  $buffer setLocation {*}$best
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s drives %d pins through a buffer %.1f um from its pin" \
    $port [llength $loads] [expr {$best_distance / 1000.0}]]
}

# The mean arrivals are measured as the port budgets count them. The clocks
# are those of the placed design's SDC. The full SDC is read once the trees
# are balanced, so that its port delays count from the final mean arrival.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set step 17.5e-12
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set drivers [balance_lane_drivers clk $buffer_master $::detached_lane_clocks]
estimate_parasitics -placement

# top's clk registers and each lane's registers to the latest of them
set insertion [balance_insertion $::env(LANE_VIEWS)/rdo_lane_slow.lib]
for {set round 0} {$round < 8} {incr round} {
  set top_mean [dict get [lindex [::clock_arrival::measure clk] 2] slow]
  set lanes {}
  foreach iterm $::detached_lane_clocks {
    set name [[$iterm getInst] getName]
    dict set lanes $name [expr {[balance_seconds [get_pins $name/clk] clk] + $insertion}]
  }
  set target [tcl::mathfunc::max $top_mean {*}[dict values $lanes]]
  set added 0
  set add [balance_count [expr {$target - $top_mean}] $step]
  puts [format "clock: clk registers at %.1f ps, target %.1f ps, %d delay buffers added to their root" \
    [expr {$top_mean * 1e12}] [expr {$target * 1e12}] $add]
  if {$add > 0} {
    balance_lengthen clk $buffer_master $add $round $drivers
    incr added
  }
  foreach iterm $::detached_lane_clocks {
    set name [[$iterm getInst] getName]
    set lane [dict get $lanes $name]
    set add [balance_count [expr {$target - $lane}] $step]
    puts [format "clock: %s registers at %.1f ps, %d delay buffers added" $name [expr {$lane * 1e12}] $add]
    if {$add > 0} {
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
