# ECO on the routed top, between the flow's fill and its final report. With the parasitics that
# top_eco_extract.tcl wrote, repair mends the pins over the slew limit and the hold misses that
# the estimates before routing hid. New and resized cells are legalized around the others, which
# stay where they are, their nets' wires are removed, and the router connects them again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] top_final_rc.tcl]
source [file join [file dirname [info script]] top_route_layers.tcl]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco.spef
}

# The flow's constraints (6_1_fill.sdc) carry sign-off's test-mode hold budget on every input,
# against scan_clk at its mean arrival, so the ECO judges it with the rest.

set block [ord::get_db_block]

proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      incr count
    }
  }
  return $count
}

proc state {} {
  return [format "setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [slew_violations]]
}
puts "ECO before: [state]"

# The router's own pass over the whole die, about an hour at the top, follows any change, so the
# ECO acts only where sign-off would fail, and then with margins
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && [slew_violations] == 0} {
  puts "ECO: setup, hold and slew met; 6_1_fill.odb stays as routed"
  exit
}

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN) -verbose
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -verbose
set_dont_use $delay_cells

# PLACEMENT
# Only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ROUTING
# Every net on a new, resized or moved cell loses its wires and is routed again
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed] new or resized cells, [dict size $nets] nets to route again"
global_route -end_incremental
if {[dict size $nets] == 0} {
  puts "ECO: nothing to change; 6_1_fill.odb stays as routed"
  exit
}

set arguments {-verbose 1}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt {*}$arguments
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
