# Writes the database of tests/cases/constraints/unclocked.v for a run of
# scripts/check_constraints.tcl through the ORFS make target "run":
#   CHECK_ODB=<out>.odb RUN_SCRIPT=tests/cases/constraints/make_odb.tcl run
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog tests/cases/constraints/unclocked.v
link_design unclocked
write_db $::env(CHECK_ODB)
