# KEPT OUTLINE
# A speed grade keeps release 1.0's outline, so that the partition's pins, the top's floorplan and
# the core's LEF stay as released. The rails keep their margin of two rows all round.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster $::env(TAP_CELL_NAME)] getSite]
set margin [expr {2 * [$site getHeight] / double($dbu)}]
lassign $::env(PARTITION_KEPT_DIE) die_width die_height

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# EXPECTED UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "Partition outline: kept at %.3f x %.3f um, synthesized cells %.1f um2, SRAMs %.1f um2" \
  $die_width $die_height $cell_area $macro_area]
puts [format "Partition outline: expected final utilization %.1f%% with %.2f times the cell area" \
  [expr {100.0 * ($cell_area * $::env(PARTITION_CELL_GROWTH) + $macro_area) / $core_area}] \
  $::env(PARTITION_CELL_GROWTH)]
