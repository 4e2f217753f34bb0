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
set rule [$block findNonDefaultRule crossing]
foreach net [lsort -unique $wide] {
  $net setNonDefaultRule $rule
}
utl::info FLW 940 "[llength [lsort -unique $wide]] residual and scan nets route wide"
