# Setup slack of a placed database by unit: the failing endpoints and the
# worst slack under each instance two levels down.
# Run through the ORFS make target "run" with CHECK_ODB naming the database.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set worst [dict create]
set count [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  set parts [split $pin /]
  set unit [join [lrange $parts 0 [expr { min(1, [llength $parts] - 2) }]] /]
  set slack [get_property $path slack]
  dict incr count $unit
  if { ![dict exists $worst $unit] || $slack < [dict get $worst $unit] } {
    dict set worst $unit $slack
  }
}

puts [format "%-32s %10s %12s" unit endpoints "worst (ps)"]
foreach unit [lsort [dict keys $count]] {
  puts [format "%-32s %10d %12.1f" $unit [dict get $count $unit] [dict get $worst $unit]]
}
report_tns
report_wns
