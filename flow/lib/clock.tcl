# Macro clock pins on the register tree

# The tree builder puts every macro on one separate tree, which clocks the
# SRAMs well apart from the flops around them and costs hold buffers on all
# their pins. Their clock pins are taken off before the tree and joined to
# the ungated register tree after it.
proc clock_detach_macros {pattern} {
  set ::detached_macro_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $pattern [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend ::detached_macro_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "clock: [llength $::detached_macro_clocks] macro clock pins taken off the tree"
}

# The clock port behind a net when buffers and inverters alone lead back
# to it, else an empty name (a gated branch).
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} { return "" }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Each macro gets a buffer of its own beside its clock pins, driven from the
# net above the leaf that clocks its nearest flop. The macro is then clocked
# with that leaf, and no leaf net is stretched to reach it.
proc clock_attach_macros {} {
  set block [ord::get_db_block]
  set sinks {}
  foreach inst [$block getInsts] {
    if {![string match "SDF*" [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lappend sinks $clock
  }

  # clock pins by macro
  set macros {}
  foreach entry $::detached_macro_clocks {
    lassign $entry iterm root_net
    dict lappend macros [[$iterm getInst] getName] $entry
  }

  set roots {}
  set count 0
  dict for {name entries} $macros {
    lassign [lindex $entries 0] iterm root_net
    set root [clock_root [$block findNet $root_net]]
    if {$root eq ""} { error "clock: $name was not on a clock port's ungated net" }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach sink $sinks {
      lassign [$sink getAvgXY] found sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance >= $best_distance} continue
      set net [$sink getNet]
      set net_name [$net getName]
      if {![dict exists $roots $net_name]} { dict set roots $net_name [clock_root $net] }
      if {[dict get $roots $net_name] ne $root} continue
      set best $net
      set best_distance $distance
    }
    if {$best eq ""} { error "clock: no ungated leaf of $root for $name" }

    # the leaf's buffer and the net that drives it
    set leaf ""
    foreach term [$best getITerms] {
      if {[$term isOutputSignal]} { set leaf [$term getInst] }
    }
    set parent ""
    foreach term [$leaf getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set parent [$term getNet] }
    }
    if {$parent eq ""} { error "clock: leaf [$leaf getName] has no input net" }

    set master [$leaf getMaster]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$count]
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} { $term connect $parent }
      if {[$term isOutputSignal]} { $term connect $net }
    }
    foreach entry $entries {
      [lindex $entry 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on a %s from %s, %.1f um from its nearest flop" $name \
      [$master getName] [$parent getName] [expr {$best_distance / 1000.0}]]
    incr count
  }
  global_connect
}
