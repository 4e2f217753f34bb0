# Residual capture registers on a later clock
#
# The residuals' input delay counts from the registers' mean clock arrival
# at its late derate, and the dispatch registers that take them capture at
# their early derate. With about 800 ps of latency that costs some 115 ps
# (top run 12), on wires that cross lane 3 with no room for a repeater.
# These registers' clock pins are therefore moved behind delay buffers until
# they arrive at 1.05 / 0.95 times the mean at the slow corner. They launch
# only into the dispatch's own skid and intake logic inside T.

proc inputs_capture_flops {pattern depth} {
  set block [ord::get_db_block]
  set flops {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set nets [list [$bterm getNet]]
    for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          if {[string match SDF* [$master getName]]} {
            if {[[$iterm getMTerm] getName] eq "D"} { dict set flops [$inst getName] $inst }
            continue
          }
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
      set nets $next
    }
  }
  return [dict values $flops]
}

# Put count buffers ahead of a group of clock pins on one net, at their centre
proc inputs_delay_pins {iterms master count name} {
  set block [ord::get_db_block]
  set xs 0
  set ys 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set x [expr {int($xs / [llength $iterms])}]
  set y [expr {int($ys / [llength $iterms])}]
  set previous [[lindex $iterms 0] getNet]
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
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $previous
  }
}

set flops [inputs_capture_flops res_* 8]
if {[llength $flops] == 0} { error "clock: no register takes the residual inputs" }
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set ratio [expr {1.05 / 0.95}]
for {set round 0} {$round < 6} {incr round} {
  set mean [dict get [lindex [::clock_arrival::measure clk] 2] slow]
  set target [expr {$mean * $ratio}]
  set groups {}
  foreach flop $flops {
    set clock [$flop findITerm CLK]
    dict lappend groups [[$clock getNet] getName] $clock
  }
  set added 0
  set index 0
  dict for {net iterms} $groups {
    set first [lindex $iterms 0]
    set pin [get_pins [[$first getInst] getName]/CLK]
    set arrival [balance_seconds $pin clk]
    set add [balance_count [expr {$target - $arrival}] $step]
    if {$add > 0} {
      inputs_delay_pins $iterms $delay_master $add clkdelay_res_${round}_$index
      incr added $add
    }
    incr index
  }
  puts [format "clock: %d residual registers on %d leaf nets, mean %.1f ps, target %.1f ps, %d delay buffers added" \
    [llength $flops] [dict size $groups] [expr {$mean * 1e12}] [expr {$target * 1e12}] $added]
  if {!$added} break
  estimate_parasitics -placement
}
global_connect
