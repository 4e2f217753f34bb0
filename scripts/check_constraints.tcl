# Fail a placed database that has an unconstrained endpoint, a constraint
# that matches nothing, or a supply pin off the grid
# Run through the ORFS make target "run" with CHECK_ODB naming the database.

set failures 0
proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

# Every warning of the SDC read counts: OpenSTA only warns when a name in a
# get_* command matches nothing.
sta::redirect_string_begin
set read_error [catch { read_sdc $::env(SDC_FILE) } message]
set log [sta::redirect_string_end]
puts $log
if { $read_error } {
  fail "SDC does not read: $message"
}
foreach line [split $log "\n"] {
  if { [regexp {Warning|WARNING} $line] } {
    fail "SDC: $line"
  }
}

# check_setup prints nothing on a clean design, so any line it prints (an
# unconstrained endpoint, unclocked register pins, a multiply clocked pin or
# a loop) fails the check.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set log [sta::redirect_string_end]
puts $log
if { [string trim $log] ne "" } {
  fail "check_setup reports: [lindex [split [string trim $log] "\n"] 0]"
}

# supply pins on the grid nets
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne $type } {
      incr loose
    }
  }
}
if { $loose > 0 } {
  fail "$loose supply pins without their supply net"
}
# The grid check needs legal rows: a globally placed database is legalized
# here first, in memory.
if { [catch { check_placement } message] } {
  detailed_placement
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    fail "$net grid: $message"
  }
}

if { $failures > 0 } {
  puts "$failures checks failed"
  exit 1
}
puts "constraints and supplies clean"
