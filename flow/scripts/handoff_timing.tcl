# One corner per session: with several loaded, the fast view takes the slow clock to output. The
# view holds every mode's arcs; scripts/handoff/mode_view.py writes each mode's view from it.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set design $::env(VIEW_DESIGN)
set libraries [concat $::env($::env(VIEW_KIT_CORNER)_NLDM_LIB_FILES) $::env(VIEW_LIBRARIES)]
foreach file [list $::env(VIEW_ODB) $::env(VIEW_SDC) $::env(VIEW_SPEF) {*}$libraries] {
  if {![file readable $file]} {
    error "Hand-off $corner: cannot read $file"
  }
}
source $::env(PLATFORM_TCL)

define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $::env(VIEW_ODB)

# A macro without a Liberty view would leave a hole in every arc through it
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [llength [get_lib_cells -quiet */$master]] == 0} {
    error "Hand-off $corner: no Liberty view of $master ([$inst getName])"
  }
}

# CONSTRAINTS
# The copy of the constraints has no driving cell, which the timing model would count into every
# arc. The port budgets count from the built clock tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# PARASITICS
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEW
puts [format "Hand-off %s, %s at %s from %s and %s: setup %.1f ps, hold %.1f ps" $design $mode $corner \
  [file tail $::env(VIEW_ODB)] [file tail $::env(VIEW_SPEF)] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
write_timing_model -library_name ${design}_${corner}_$mode $::env(VIEW_LIB)
