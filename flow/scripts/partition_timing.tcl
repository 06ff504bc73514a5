source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_SDC)
estimate_parasitics -placement

# SLACK
# Setup binds at the slow corner and hold at the fast one; each figure is the worst over both
puts [format "%s setup WNS %.1f ps, TNS %.1f ps, hold worst %.1f ps" $::env(TIMING_STAGE) \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "%s %d cells (taps included), %.1f um2 of cells, %.1f um2 of SRAMs, core %.1f um2, utilization %.1f%%" \
  $::env(TIMING_STAGE) $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# WORST PATHS
set rank 0
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  incr rank
  set stages [expr {[llength [get_property $path points]] / 2}]
  puts [format "path %2d: slack %7.1f ps, %2d stages, %s -> %s" $rank \
    [get_property $path slack] $stages \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# ROUTING ESTIMATE
if {[env_var_equals TIMING_GLOBAL_ROUTE 1]} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_iterations 30 -verbose
}
