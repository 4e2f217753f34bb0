# Abstract views of the placed block for the level above: the LEF and the
# Liberty model of VIEW_CORNER. Run once a corner, since a model written with
# several corners loaded takes the slow clock to output at every corner.
source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# The port drivers would be counted into every arc of the model, and the top
# applies the derates to the model itself, so both are left out here.
proc set_driving_cell { args } { }
proc set_timing_derate { args } { }
source $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${name}_$corner $::env(VIEWS_DIR)/${name}_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$name.lef
}
