# Clock insertion, port-register skew and clock-pin slew of a database after the tree, at one corner

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc stop {message} {
  puts "FAIL $message"
  puts "CLOCK TREE FAIL"
  exit 1
}

proc summary {values} {
  set sum [tcl::mathop::+ {*}$values]
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

foreach name {CLOCK_ODB CLOCK_CORNER} {
  if {![info exists ::env($name)]} { stop "$name is not set" }
}
set corner $::env(CLOCK_CORNER)
set processes {slow SS fast FF typical TT}
if {![dict exists $processes $corner]} { stop "CLOCK_CORNER is $corner, not slow, fast or typical" }
set process [dict get $processes $corner]

# Sign-off limits for ASAP7. Port registers must sit within "5% of the
# period or 30 ps" of the mean. We take the stricter of the two, 30 ps,
# since 5% of 909 ps is 45 ps.
set slew_limit 60
set skew_limit 30

# Liberty of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend libs $lib_dir/asap7sc7p5t_[format $pattern $vt $process]
  }
}
# The macros have a typical view only, which stands for every corner.
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x28} {
  lappend libs $lib_dir/$macro.lib
}
if {[info exists ::env(LANE_VIEWS)]} {
  lappend libs $::env(LANE_VIEWS)/rdo_lane_$corner.lib
}
foreach lib $libs {
  if {![file exists $lib]} { stop "no Liberty file $lib" }
  read_liberty $lib
}

if {![file exists $::env(CLOCK_ODB)]} { stop "no database $::env(CLOCK_ODB)" }
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set design [$block getName]
set sdc [file dirname [info script]]/../constraints/$design.func.sdc
if {![file exists $sdc]} { stop "no functional constraints for $design" }
read_sdc $sdc

# Parasitics: the SPEF given, or before routing estimates from placement
# with the clock wires on M5 as the flow sizes them
set root_nets {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend root_nets [[$block findBTerm [get_full_name $port]] getNet]
  }
}
set root_net [lindex $root_nets 0]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
  if {![file exists $::env(CLOCK_SPEF)]} { stop "no SPEF $::env(CLOCK_SPEF)" }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "from [file tail $::env(CLOCK_SPEF)]"
} elseif {[$root_net getWire] ne "NULL"} {
  stop "[file tail $::env(CLOCK_ODB)] is routed, so its SPEF must be given in CLOCK_SPEF"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# Clock sinks by kind: registers, SRAM clock pins, clock gates and lanes
set sinks {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  dict set blocks [$master getName] 1
  set kind [expr {[$master getName] eq "rdo_lane" ? "lane" : "sram"}]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      dict lappend sinks $kind $pin
    }
  }
}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $blocks [get_property [get_cells -of_objects $pin] ref_name]]} continue
  dict lappend sinks register $pin
}
foreach gate [get_cells -quiet -filter "is_clock_gate==1"] {
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      dict lappend sinks gate $pin
    }
  }
}
if {![dict exists $sinks register]} { stop "$design has no registers" }

# A built tree has clock buffers, and no sink left on a clock port's own net.
set buffers 0
foreach cell [get_cells -quiet -filter "is_buffer==1 || is_inverter==1"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
      incr buffers
    }
  }
}
set sink_names {}
foreach pin [concat {*}[dict values $sinks]] {
  dict set sink_names [get_full_name $pin] 1
}
set on_root 0
foreach net $root_nets {
  foreach iterm [$net getITerms] {
    if {[dict exists $sink_names [$iterm getName]]} { incr on_root }
  }
}
set tree_built [expr {$buffers > 0 && $on_root == 0}]

# Latencies of each clock's sinks. OpenSTA passes no rising edge through a
# clock gate whose enable is tied high, so the registers behind one have no
# latency to measure and count against the check.
set unclocked 0
set no_rise {}
set latencies {}
dict for {kind pins} $sinks {
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      incr unclocked
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double $early] || ![string is double $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      dict lappend no_rise $kind [get_full_name $pin]
      continue
    }
    set value [expr {($early + $late) / 2.0}]
    foreach clock $clocks {
      dict set latencies [get_full_name $clock] $kind [get_full_name $pin] [list [get_full_name [get_cells -of_objects $pin]] $value]
    }
  }
}

# Registers on port paths: D reached from an input, or Q reaching an output,
# with no register between. Enabled arcs only, so scan_en under case
# analysis leads nowhere.
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs enabled] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

puts ""
puts "$design at $corner, [file tail $::env(CLOCK_ODB)], parasitics $parasitics"
puts "clock buffers and inverters: $buffers, clock sinks on the port's net: $on_root"
puts ""
puts [format "%-6s %-22s %7s %10s %10s %10s" clock sinks count "min (ps)" "mean (ps)" "max (ps)"]
set names {register registers sram "SRAM clock pins" gate "clock gates" lane "lane clk pins"}
set lanes {}
dict for {clock kinds} $latencies {
  foreach {kind label} $names {
    if {![dict exists $kinds $kind]} continue
    set values {}
    foreach entry [dict values [dict get $kinds $kind]] { lappend values [lindex $entry 1] }
    lassign [summary $values] low mean high
    puts [format "%-6s %-22s %7d %10.1f %10.1f %10.1f" $clock $label [dict size [dict get $kinds $kind]] $low $mean $high]
    if {$kind eq "register"} { set register_mean($clock) $mean }
    if {$kind eq "lane"} { dict set lanes $clock [dict get $kinds $kind] }
  }
  if {![dict exists $kinds register]} continue

  set offsets {}
  set worst ""
  set worst_offset 0.0
  dict for {pin entry} [dict get $kinds register] {
    lassign $entry inst value
    if {![dict exists $port_registers $inst]} continue
    set offset [expr {$value - $register_mean($clock)}]
    lappend offsets $offset
    if {abs($offset) > abs($worst_offset) || $worst eq ""} {
      set worst $inst
      set worst_offset $offset
    }
  }
  if {[llength $offsets]} {
    lassign [summary $offsets] low mean high
    puts [format "%-6s %-22s %7d %10.1f %10s %10.1f   offset from the register mean" $clock "port registers" [llength $offsets] $low "" $high]
    if {abs($worst_offset) > $skew_limit} {
      fail [format "%s: port register %s is %+.1f ps from the mean of %s (limit %d ps)" $clock $worst $worst_offset $clock $skew_limit]
    }
  }
}

# Lane clock pins against the top's registers. The top's tree must drive
# each lane's pin early by the lane's own insertion delay.
if {[dict size $lanes]} {
  puts ""
  puts [format "%-16s %14s %18s %14s" "lane clk pin" "arrival (ps)" "top mean (ps)" "early by (ps)"]
  dict for {clock pins} $lanes {
    dict for {pin entry} $pins {
      set value [lindex $entry 1]
      puts [format "%-16s %14.1f %18.1f %14.1f" $pin $value $register_mean($clock) [expr {$register_mean($clock) - $value}]]
    }
  }
}

# Clock-pin slew
set worst_slew 0.0
set worst_pin ""
dict for {kind pins} $sinks {
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts ""
puts [format "worst clock-pin slew: %.1f ps at %s (limit %d ps at typical)" $worst_slew $worst_pin $slew_limit]
if {$corner eq "typical" && $worst_slew > $slew_limit} {
  fail [format "clock-pin slew %.1f ps at %s over %d ps" $worst_slew $worst_pin $slew_limit]
}

if {$unclocked} { fail "$unclocked clock sinks see no clock" }
dict for {kind pins} $no_rise {
  fail "[llength $pins] $kind clock pins get no rising edge, the first [lindex $pins 0]"
}
if {!$tree_built} {
  fail "$design has no clock tree ($buffers clock buffers, $on_root sinks on the port's net)"
}
if {$failures} {
  puts "CLOCK TREE FAIL"
  exit 1
}
puts "CLOCK TREE PASS"
