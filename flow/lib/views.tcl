# Abstract views of the block for the level above: the LEF and the Liberty
# model of VIEW_CORNER, from the database VIEW_SOURCE. Run once a corner,
# since a model written with several corners loaded takes the slow clock to
# output at every corner.
source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set source $::env(VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb
set routed [file exists $::env(RESULTS_DIR)/$source.spef]
set clock_tree [expr { $source ne "3_place" }]
set ::clock_tree_built $clock_tree

# The port drivers would be counted into every arc of the model, and the top
# applies the derates to the model itself, so both are left out here.
proc set_driving_cell { args } { }
proc set_timing_derate { args } { }
source $::env(SDC_FILE)

# Extracted parasitics once routed, estimates before. Once the tree is
# built, its insertion delay goes into the model, so the top's tree can
# drive each lane's clock pin early by that much.
source $::env(PLATFORM_DIR)/setRC.tcl
if { $routed } {
  read_spef $::env(RESULTS_DIR)/$source.spef
} else {
  estimate_parasitics -placement
}
if { $clock_tree } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${name}_$corner $::env(VIEWS_DIR)/${name}_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$name.lef
}
