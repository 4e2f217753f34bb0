# Flat setup and hold of rdo_top with its four lanes, from both netlists and their SPEF, in one mode at one corner

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc stop {message} {
  puts "FAIL $message"
  puts "FLAT TIMING FAIL"
  exit 1
}

proc need {file what} {
  if {![file exists $file]} { stop "no $what $file" }
}

proc elapsed {step} {
  global started
  puts [format "%s: %.0f s" $step [expr {([clock milliseconds] - $started) / 1000.0}]]
}
set started [clock milliseconds]

foreach name {FLAT_CORNER FLAT_MODE LANE_NETLIST TOP_NETLIST} {
  if {![info exists ::env($name)]} { stop "$name is not set" }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set processes {slow SS fast FF}
if {![dict exists $processes $corner]} { stop "FLAT_CORNER is $corner, not slow or fast" }
set process [dict get $processes $corner]
set sdc [file dirname [info script]]/../constraints/rdo_top.$mode.sdc
need $sdc "constraints for mode"

# Without parasitics the figures only show that the design links and is
# constrained, so such a run can never pass.
set no_spef [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF) eq "1"}]
if {$no_spef} {
  puts "WARNING: FLAT_NO_SPEF=1, no parasitics are read and this run cannot pass"
} else {
  foreach name {LANE_SPEF TOP_SPEF BOUNDARY_SPEF} {
    if {![info exists ::env($name)]} { stop "$name is not set (FLAT_NO_SPEF=1 runs without parasitics)" }
  }
  foreach name {LANE_SPEF TOP_SPEF} {
    need $::env($name) SPEF
  }
}

# Liberty of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    set lib $lib_dir/asap7sc7p5t_[format $pattern $vt $process]
    need $lib "Liberty file"
    read_liberty $lib
  }
}
# The macros have a typical view only, which stands for every corner.
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x28} {
  need $lib_dir/$macro.lib "Liberty file"
  read_liberty $lib_dir/$macro.lib
}

# The lane's netlist defines rdo_lane, which the top's netlist only
# instantiates.
need $::env(LANE_NETLIST) "lane netlist"
need $::env(TOP_NETLIST) "top netlist"
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design -no_black_boxes rdo_top} message]} { stop "rdo_top does not link: $message" }
set lanes [get_cells -filter "ref_name==rdo_lane"]
if {[llength $lanes] != 4} { stop "rdo_top holds [llength $lanes] lanes, not 4" }
foreach lane $lanes {
  if {![get_property $lane is_hierarchical]} { stop "[get_full_name $lane] is not the lane's netlist" }
}
puts "[llength [get_cells -hierarchical *]] instances, [llength [get_cells -hierarchical -filter is_hierarchical==0 *]] leaf cells"
elapsed "read and link"

# Parasitics: the lane's SPEF for every copy, then the top's own. OpenSTA
# keeps a net that crosses a lane's edge as two networks that it never
# joins, so flat_spef.py writes those nets whole and they are read last.
if {!$no_spef} {
  set names {}
  foreach lane $lanes {
    lappend names [get_full_name $lane]
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
  }
  read_spef $::env(TOP_SPEF)
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  if {[catch {exec $python [file dirname [info script]]/flat_spef.py --top $::env(TOP_SPEF) \
                --lane $::env(LANE_SPEF) --instances {*}$names --out $::env(BOUNDARY_SPEF)} message]} {
    stop "boundary nets: $message"
  }
  puts $message
  read_spef $::env(BOUNDARY_SPEF)
  elapsed "parasitics"
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, as in
# shift mode, and leaves every register behind it untimed. With SE at 0 the
# gate is timed through the same clock arc, so we hold its SE there, ahead of
# the SDC so that the mean clock arrival counts those registers too.
suppress_msg 1521
set gates [get_cells -hierarchical -quiet -filter "is_clock_gate==1"]
if {[llength $gates]} {
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name==SE"]
}

# Constraints of the mode. The routed design's port budgets count from the
# mean clock arrival, and the SDC finds that once the tree is declared.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's SDC derates only its own macro. The lane's register files and
# rate tables have a typical view only as well, so they get the same 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28}]
elapsed "constraints"

# Every loaded net annotated. OpenSTA also lists a driver that has no load,
# such as an unused input, which no SPEF can annotate.
if {!$no_spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set kind ""
  set found 0
  set unloaded 0
  set missing {whole {} partial {}}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
      set kind [expr {$partial eq "" ? "whole" : "partial"}]
      incr found
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      set driver [get_pins -quiet $name]
      if {$driver eq ""} { set driver [get_ports -quiet $name] }
      if {$kind eq "whole" && $driver ne "" && [llength [get_fanout -from $driver -flat -pin_levels 1]] <= 1} {
        incr unloaded
        continue
      }
      dict lappend missing $kind $name
    }
  }
  if {$found != 2} { fail "report_parasitic_annotation gave no counts to read" }
  puts "parasitics: $unloaded drivers without loads left out"
  dict for {kind names} $missing {
    if {[llength $names]} {
      fail "[llength $names] loaded drivers [expr {$kind eq "whole" ? "have no parasitics" : "miss some loads in their parasitics"}], the first [lindex $names 0]"
    }
  }
}

# Every endpoint constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set setup_check [sta::redirect_string_end]
if {[string trim $setup_check] ne ""} {
  puts [join [lrange [split $setup_check "\n"] 0 20] "\n"]
  fail "check_setup reports unconstrained endpoints, unclocked registers or loops"
}
elapsed "checks"

# Slack by part: the top's own logic and each lane
set parts [dict create rdo_top {}]
foreach lane $lanes {
  dict set parts [get_full_name $lane] {}
}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set part [lindex [split $name /] 0]
  if {![dict exists $parts $part]} { set part rdo_top }
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {![string is double $slack] || abs($slack) > 1e6} continue
    if {![dict exists $parts $part $side] || $slack < [dict get $parts $part $side]} {
      dict set parts $part $side $slack
    }
  }
}
puts ""
puts [format "%-8s %18s %18s" part "setup slack (ps)" "hold slack (ps)"]
dict for {part slacks} $parts {
  set cells {}
  foreach side {max min} {
    lappend cells [expr {[dict exists $slacks $side] ? [format %.1f [dict get $slacks $side]] : "none"}]
  }
  puts [format "%-8s %18s %18s" $part {*}$cells]
}
elapsed "slack by part"

puts ""
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew capacitance} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew capacitance} -digits 1

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts ""
puts [format "%-6s %-6s %14s %14s %14s %14s" mode corner "setup WNS (ps)" "setup TNS (ps)" "hold WNS (ps)" "hold TNS (ps)"]
puts [format "%-6s %-6s %14.1f %14.1f %14.1f %14.1f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0} { fail [format "setup WNS %.1f ps" $setup_wns] }
if {$hold_wns < 0} { fail [format "hold WNS %.1f ps" $hold_wns] }
elapsed "done"

if {$failures} {
  puts "FLAT TIMING FAIL"
  exit 1
}
if {$no_spef} {
  puts "FLAT TIMING UNCHECKED: no parasitics"
  exit 2
}
puts "FLAT TIMING PASS"
