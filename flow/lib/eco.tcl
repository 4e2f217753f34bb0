# ECO on the routed database, in rounds until setup and hold are met
#
# The stage reads 5_3_fillcell.odb and writes 5_route.odb, so that it can run
# again from the same input. ECO_SDC adds what the level above asks of the
# block beyond its own constraints.
source $::env(SCRIPTS_DIR)/load.tcl
if { [env_var_equals ECO_PHASE report] } {
  load_design 5_4_eco_routed.odb 5_route.sdc
} else {
  load_design 5_3_fillcell.odb 5_route.sdc
}
set_propagated_clock [all_clocks]
# the layer RC of the global-route stage, for nets that are estimated
if { [env_var_exists_and_non_empty ROUTE_RC_TCL] } {
  source $::env(ROUTE_RC_TCL)
}

set ::eco_block [ord::get_db_block]
source $::env(FLOW_LIB)/clock_split.tcl
# Extraction drops the router's patch shapes from the database, and a
# database written after it lost them (29,281 M2 min-area misses in lane
# sign-off 1). The routing is therefore extracted in a session of its own,
# from a copy written for it.
proc eco_extract { name } {
  set copy $::env(RESULTS_DIR)/$name.odb
  set spef $::env(RESULTS_DIR)/$name.spef
  set ::eco_spef $spef
  set script $::env(RESULTS_DIR)/$name.tcl
  write_db $copy
  set file [open $script w]
  puts $file "read_db $copy"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script \
    > $::env(LOG_DIR)/$name.log 2>@1
  file delete $copy

  # Extracted values go over placement estimates, so that the nets a repair
  # changes are estimated, not routed again one at a time. One read a
  # corner: with one read in all, the fast corner's hold was off.
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_report { title } {
  puts "eco: $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -format end -group_path_count 10
  report_checks -path_delay min -format end -group_path_count 10
  report_check_types -max_slew -max_capacitance -violators
}

# clock sinks over a slew (ps, at any loaded corner)
proc eco_clock_report { limit } {
  set over 0
  set worst 0
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if { $slew > $limit } {
      incr over
    }
    if { $slew > $worst } {
      set worst $slew
      set name [get_full_name $pin]
    }
  }
  utl::info FLW 970 "eco: $over clock pins over $limit ps, worst [format %.1f $worst] ps at $name"
}

# every instance's master and place, and every net's pin count
proc eco_snapshot {} {
  set insts [dict create]
  foreach inst [$::eco_block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$::eco_block getNets] {
    dict set nets [$net getName] [llength [$net getITerms]]
  }
  return [list $insts $nets]
}

# Nets that run over a hardened block, or from a port, have no rows along
# their way: a buffer put on them lands far off once legalized (top run 9
# lost 540 ps so). Those of a port or of a block named in ECO_CROSSING_BLOCKS
# are left as routed.
proc eco_crossing_nets { masters } {
  set nets {}
  foreach net [$::eco_block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set crossing [expr { [llength [$net getBTerms]] > 0 }]
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] getName] in $masters } {
        set crossing 1
      }
    }
    if { $crossing } {
      lappend nets $net
    }
  }
  return $nets
}

# Nets kept as routed take no buffer, but their drivers can grow. A BUFx2,
# INVx2 or INVx4 in T drove up to 220 um across a lane at 320 to 448 ps of
# slew (top sign-off 1). Each such driver over the slew limit becomes the
# strongest buffer or inverter of its flavor, and the repair that follows
# sees the larger input.
proc eco_crossing_drivers { nets } {
  set kept [dict create]
  foreach net $nets {
    dict set kept [$net getName] 1
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [$::eco_block findInst [get_full_name [get_cells -of_objects $driver]]]
      if { $inst eq "NULL" || [string match clk* [$inst getName]] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { [$iterm isOutputSignal] && $net ne "NULL" && [dict exists $kept [$net getName]] } {
          dict set drivers [$inst getName] $inst
        }
      }
    }
  }
  set resized 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if { [regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} $master -> flavor] } {
      set target BUFx16f_ASAP7_75t_$flavor
    } elseif { [regexp {^INVx[0-9]+_ASAP7_75t_(L|R|SL)$} $master -> flavor] } {
      set target INVx13_ASAP7_75t_$flavor
    } else {
      continue
    }
    if { $target ne $master && [get_lib_cells -quiet */$target] ne "" } {
      replace_cell [get_cells $name] $target
      incr resized
    }
  }
  utl::info FLW 976 "eco: $resized of [dict size $drivers] drivers of kept nets over the slew limit resized"

  # The resizer's parasitics do not follow replace_cell, and repair_design
  # then stopped on EST-0104 (top run 23). The wires are unchanged, so the
  # extracted values are read again over fresh estimates.
  if { $resized > 0 } {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::eco_spef
    }
  }
}

proc eco_round { round } {
  remove_fillers
  global_route -start_incremental
  lassign [eco_snapshot] insts_before nets_before

  set kept {}
  if { [env_var_exists_and_non_empty ECO_CROSSING_BLOCKS] } {
    set kept [eco_crossing_nets $::env(ECO_CROSSING_BLOCKS)]
    eco_crossing_drivers $kept
    foreach net $kept {
      $net setDoNotTouch 1
    }
    utl::info FLW 953 "eco: [llength $kept] nets over blocks or from ports kept as routed"
  }

  # A second round stopped on EST-0104 (inconsistent parasitics state) in
  # repair_design when no crossing driver was resized, so that the extracted
  # values were not read again after the fillers went (top run 25); the first
  # round, whose resizes read them again, passed. Every round reads them again.
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::eco_spef
  }

  repair_design -verbose
  # The global routes here are read back from the routed database, and a
  # setup move that joins two nets or swaps pins made the incremental router
  # look for a route at a pin where it had none: the session stopped on
  # GRT-0703 (top run 25, and a routed round of lane run 12). Buffers are
  # therefore not removed and pins not swapped in an ECO round.
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -skip_buffer_removal -skip_pin_swap \
    -max_iterations $::env(ECO_ITERATIONS) -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_iterations $::env(ECO_ITERATIONS) -verbose
  foreach net $kept {
    $net setDoNotTouch 0
  }
  eco_reroute $insts_before $nets_before
}

# New and changed cells are legalized around the others, which stay put,
# and the nets whose pins changed or moved are routed again.
proc eco_reroute { insts_before nets_before } {

  # New and changed cells are legalized around the others, which stay put.
  set changed {}
  set locked {}
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if { [dict exists $insts_before $name] && [dict get $insts_before $name] eq $now } {
      if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets whose pins changed or moved lose their wires and are routed again.
  set dirty [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set dirty [$net getName] $net
      }
    }
  }
  foreach net [$::eco_block getNets] {
    set name [$net getName]
    if { [$net isSpecial] } {
      continue
    }
    if { ![dict exists $nets_before $name] \
      || [dict get $nets_before $name] != [llength [$net getITerms]] } {
      dict set dirty $name $net
    }
  }
  # Cells beside a new or moved cell get new pin access in the router, and
  # their old wires can block it: lane ECO 11 stopped on DRT-1231 (a pin
  # without access point) on a net it had not touched. The signal nets of
  # every cell within ECO_NEIGHBOUR_UM of a changed one are routed again too.
  set touched [dict size $dirty]
  if { [env_var_exists_and_non_empty ECO_NEIGHBOUR_UM] && [llength $changed] > 0 } {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr { round($::env(ECO_NEIGHBOUR_UM) * $dbu) }]
    set boxes {}
    foreach inst $changed {
      set box [$inst getBBox]
      lappend boxes [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
        [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
    }
    foreach inst [$::eco_block getInsts] {
      set box [$inst getBBox]
      set near 0
      foreach b $boxes {
        lassign $b x0 y0 x1 y1
        if { [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1 } {
          set near 1
          break
        }
      }
      if { !$near } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" } {
          dict set dirty [$net getName] $net
        }
      }
    }
    utl::info FLW 971 "eco: [expr { [dict size $dirty] - $touched }] nets beside changed cells routed again too"
  }
  set wires 0
  dict for {name net} $dirty {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  utl::info FLW 950 "eco: [llength $changed] cells new or changed, [dict size $dirty] nets to route again, $wires wires removed"

  global_route -end_incremental

  # The lane's router took 45 GB beside this session's timing data (lane
  # ECO 11): with ECO_ROUTE_APART = 1 the database is written with its
  # global routes, and detailed routing and the report run in sessions of
  # their own (flow/lib/eco_route.tcl, then this script with ECO_PHASE =
  # report).
  if { [env_var_equals ECO_ROUTE_APART 1] } {
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
    return
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1
  if { ![design_is_routed] } {
    utl::error FLW 951 "eco: the design has unrouted nets"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# A round with routing after the rounds without: signal nets over the slew
# and load limits get buffers, clock leaves over ECO_CLOCK_SLEW are split,
# and hold is repaired again. The nets that the flavor rounds left without
# wires are routed along with the new ones.
proc eco_repair_round {} {
  remove_fillers
  global_route -start_incremental
  lassign [eco_snapshot] insts_before nets_before
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  clock_split $::env(ECO_CLOCK_SLEW) eco
  # Every net is routed again after this round (flow/lib/eco_route.tcl), so
  # the repair may aim above SETUP_SLACK_MARGIN (ECO_SETUP_MARGIN).
  set margin $::env(SETUP_SLACK_MARGIN)
  if { [env_var_exists_and_non_empty ECO_SETUP_MARGIN] } {
    set margin $::env(ECO_SETUP_MARGIN)
  }
  # as in eco_round: no buffer removal or pin swap (GRT-0703)
  repair_timing -setup -setup_margin $margin \
    -skip_buffer_removal -skip_pin_swap \
    -max_iterations $::env(ECO_ITERATIONS) -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_iterations $::env(ECO_ITERATIONS) -verbose
  eco_reroute $insts_before $nets_before
}

# The scan stitch names its output buffers and nets after the ports
# (scan_out[0]_buffer). Written to SPEF these come back escaped and match
# nothing in the timing tool, so they lose their brackets here.
set renamed 0
set ::eco_renames {}
foreach object [concat [$::eco_block getInsts] [$::eco_block getNets]] {
  set name [$object getName]
  if { [regexp {^[^/]*\[[0-9]+\]_(buffer|chain)$} $name] } {
    set new [string map {[ _ ] ""} $name]
    $object rename $new
    lappend ::eco_renames $name $new
    incr renamed
  }
}
# every instance's master before the rounds
set ::eco_masters [dict create]
foreach inst [$::eco_block getInsts] {
  dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
}
utl::info FLW 952 "eco: $renamed scan buffers and nets renamed without brackets"

# Rounds without routing (ECO_ROUTING = 0) only swap a cell for another
# threshold flavor of the same cell, with the same footprint and pins, so
# the wires stay valid. The lane's detailed router needs over 40 GB, which
# an ECO round with routing could not have beside anything else.
proc eco_flavor { inst } {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base flavor] } {
    return 0
  }
  if { [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || [[$inst getMaster] isBlock] } {
    return 0
  }
  if { [get_lib_cells -quiet */${base}SL] eq "" } {
    return 0
  }
  replace_cell [get_cells [$inst getName]] ${base}SL
  return 1
}

proc eco_flavor_round { round } {
  # The global router follows every swap, and crashes unless started.
  global_route -start_incremental

  # Registers keep their flavor: a faster clock to output broke hold on a
  # scan input in the first trial of this round.
  #
  # The swap sequence also sizes a cell that has no faster flavor left: a
  # BUFx10 in SLVT became a BUFx12f, which is wider, after the round with
  # routing of lane run 12, and the swaps could not be applied to the routed
  # database (FLW-0962). Such a cell takes back its master and is held, and
  # the swap runs again, so that timing is read with the cells that the
  # routed database will hold.
  set held [all_registers]
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    set_dont_touch $held
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence vt_swap \
      -max_iterations $::env(ECO_ITERATIONS) -verbose
    unset_dont_touch $held
    set undone 0
    foreach inst [$::eco_block getInsts] {
      set name [$inst getName]
      if { ![dict exists $::eco_masters $name] } {
        continue
      }
      set before [[ord::get_db] findMaster [dict get $::eco_masters $name]]
      if { [$before getWidth] != [[$inst getMaster] getWidth] } {
        replace_cell [get_cells $name] [$before getName]
        lappend held [get_cells $name]
        incr undone
      }
    }
    utl::info FLW 981 "eco: swap pass $pass, $undone resizes that change a cell's width undone"
    if { $undone == 0 } {
      break
    }
  }

  # The driver of each net over the slew limit takes the fastest flavor.
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [$::eco_block findInst [get_full_name [get_cells -of_objects $driver]]]
      if { $inst ne "NULL" && ![string match clk* [$inst getName]] } {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  set swapped 0
  dict for {name inst} $drivers {
    incr swapped [eco_flavor $inst]
  }
  utl::info FLW 954 "eco: $swapped of [dict size $drivers] drivers of slew misses swapped to SLVT"
  global_route -end_incremental
}

# Flavor swaps, which keep footprint and pins, applied by master only to the
# routed database SOURCE in a session of its own, which writes 5_route.odb.
# The global router's incremental mode, which the resizer needs, removes the
# detailed wires of every net on a swapped cell when it ends (111 nets open
# in lane run 10e's GDS), so the swaps are not written from this session.
proc eco_apply_swaps { source } {
  set swaps {}
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if { ![dict exists $::eco_masters $name] } {
      utl::error FLW 955 "eco: $name was added by a round without routing"
    }
    set master [[$inst getMaster] getName]
    if { [dict get $::eco_masters $name] ne $master } {
      lappend swaps $name $master
    }
  }
  if { [llength [$::eco_block getInsts]] != [dict size $::eco_masters] } {
    utl::error FLW 956 "eco: a round without routing removed cells"
  }
  set script $::env(RESULTS_DIR)/5_4_eco_swaps.tcl
  set file [open $script w]
  puts $file "read_db $::env(RESULTS_DIR)/$source"
  puts $file "set renames [list $::eco_renames]"
  puts $file "set swaps [list $swaps]"
  puts $file "set output $::env(RESULTS_DIR)/5_route.odb"
  puts $file "source $::env(FLOW_LIB)/eco_swaps.tcl"
  close $file
  utl::info FLW 957 "eco: [expr { [llength $swaps] / 2 }] flavor swaps applied to the routed database"
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $script \
    > $::env(LOG_DIR)/5_4_eco_swaps.log 2>@1
}

# The report phase of a round whose detailed routing ran apart: extraction
# of the routed database and the report. Every net was routed again, so
# setup can read a little off the repair's estimate: up to ECO_FLAVOR_ROUNDS
# flavor rounds then take what is left, and their swaps are applied to the
# routed database. Without a miss, that database is written as it stands.
if { [env_var_equals ECO_PHASE report] } {
  eco_extract 5_4_eco_repair
  if { [env_var_exists_and_non_empty ECO_SDC] } {
    source $::env(ECO_SDC)
  }
  eco_report "after the routed repair round"
  eco_clock_report $::env(ECO_CLOCK_SLEW)
  set flavor_rounds 0
  if { [env_var_exists_and_non_empty ECO_FLAVOR_ROUNDS] } {
    set flavor_rounds $::env(ECO_FLAVOR_ROUNDS)
  }
  set swapped 0
  for { set round 1 } { $round <= $flavor_rounds } { incr round } {
    if { [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 } {
      break
    }
    eco_flavor_round $round
    eco_report "after flavor round $round"
    set swapped 1
  }
  if { $swapped } {
    eco_apply_swaps 5_4_eco_routed.odb
  } else {
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  }
  close [open $::env(RESULTS_DIR)/5_4_eco.ok w]
  exit
}

eco_extract 5_4_eco_0
if { [env_var_exists_and_non_empty ECO_SDC] } {
  source $::env(ECO_SDC)
}
eco_report "routed database, before the ECO"
if { [env_var_exists_and_non_empty ECO_CLOCK_SLEW] } {
  eco_clock_report $::env(ECO_CLOCK_SLEW)
}

# With ECO_REPAIR_ROUTED = 1 one round with routing repairs slew, clock
# leaves, setup and hold together. A flavor round run before it left nets
# that the resizer could not estimate from the global routes (RSZ-0074).
if { [env_var_equals ECO_REPAIR_ROUTED 1] } {
  eco_repair_round
  if { [env_var_equals ECO_ROUTE_APART 1] } {
    utl::info FLW 972 "eco: repaired and globally routed; detailed routing runs apart"
    close [open $::env(RESULTS_DIR)/5_4_eco.apart w]
    exit
  }
  eco_extract 5_4_eco_repair
  eco_report "after the routed repair round"
  eco_clock_report $::env(ECO_CLOCK_SLEW)
} else {
  # Rounds go on until setup and hold are met or ECO_ROUNDS have run. Nets
  # changed in a round are estimated until the next extraction, so a round's
  # repair can fall short.
  for { set round 1 } { $round <= $::env(ECO_ROUNDS) } { incr round } {
    if { [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 } {
      break
    }
    if { [env_var_equals ECO_ROUTING 0] } {
      eco_flavor_round $round
    } else {
      eco_round $round
      eco_extract 5_4_eco_$round
    }
    eco_report "after ECO round $round"
  }
}


# A flavor swap keeps footprint and pins, so the swaps of rounds without
# routing are applied to the routed database (eco_apply_swaps). After a
# round with routing every net has been routed again, and the database is
# written as it stands.
if { [env_var_equals ECO_ROUTING 0] && ![env_var_equals ECO_REPAIR_ROUTED 1] } {
  eco_apply_swaps 5_3_fillcell.odb
} else {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}

# The stage's make rule reads this, since the log's pipe hides the exit code.
close [open $::env(RESULTS_DIR)/5_4_eco.ok w]
