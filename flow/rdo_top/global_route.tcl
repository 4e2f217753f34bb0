# Top global routing: layers, adjustments and wide crossings
source $::env(FASTROUTE_TCL)

# The residual wires cross lane 3 and the scan wires of the far lanes cross
# lane 1, with no rows to buffer them on the way. At minimum width such a
# wire of 270 um took 310 ps and left a slew of 900 ps (top run 9), so they
# route at 0.16 um on M6 and M7, the next width the layers allow, with a
# fifth of the resistance.
set block [ord::get_db_block]
if { [$block findNonDefaultRule crossing] eq "NULL" } {
  create_ndr -name crossing -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}
}

set wide {}
foreach bterm [$block getBTerms] {
  if { [string match res_* [$bterm getName]] && [$bterm getNet] ne "NULL" } {
    lappend wide [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rdo_lane" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [string match scan_in* $pin] || [string match scan_out* $pin] } {
      if { [$iterm getNet] ne "NULL" } {
        lappend wide [$iterm getNet]
      }
    }
  }
}
# Only the long crossings take the rule. In top run 10 all 186 residual and
# scan nets took it, and the wide wires (five M6 tracks each with their
# spacing) congested the residual pins, where most nets are short.
if { [env_var_exists_and_non_empty CROSSING_MIN_SPAN] } {
  set min_span [expr { $::env(CROSSING_MIN_SPAN) * [$block getDbUnitsPerMicron] }]
} else {
  set min_span -1
}
proc net_span { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if { [llength $xs] < 2 } {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]
}
set rule [$block findNonDefaultRule crossing]
set count 0
set candidates [lsort -unique $wide]
foreach net $candidates {
  if { $min_span >= 0 && [net_span $net] >= $min_span } {
    $net setNonDefaultRule $rule
    incr count
  }
}
set spans {}
foreach net $candidates {
  lappend spans [expr { [net_span $net] / [$block getDbUnitsPerMicron] }]
}
foreach step {50 100 150 200 250 300} {
  set n 0
  foreach span $spans {
    if { $span >= $step } {
      incr n
    }
  }
  utl::info FLW 941 "nets spanning $step um or more: $n"
}
utl::info FLW 940 "$count of [llength $candidates] residual and scan nets route wide"
