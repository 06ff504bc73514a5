# One corner per session: with several loaded, every view gets the slow corner's clock to output
set corner $::env(ABSTRACT_CORNER)
set stage $::env(ABSTRACT_STAGE)
source $::env(PLATFORM_TCL)

define_corners $corner
foreach library $::env(ABSTRACT_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/$stage.odb

# CONSTRAINTS
# The copy of the constraints has no driving cell, which the timing model would count into every
# arc. Ahead of the clock tree the clock is ideal.
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Extraction reaches the timer only through a SPEF
if {[string index $stage 0] >= 5} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/abstract_$stage.spef
  read_spef $::env(OBJECTS_DIR)/abstract_$stage.spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
puts [format "Abstract from %s at %s: setup %.1f ps, hold %.1f ps" $stage $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$::env(ABSTRACT_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
