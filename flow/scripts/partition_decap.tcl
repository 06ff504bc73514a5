# DECOUPLING
# Decaps go in before detailed routing, where the static drop is highest; added after routing
# they can break spacing to the wires. Their capacitance is taken as the drive number in the cell
# name, so the target counts DECAPx1 equivalents for PARTITION_DECAP_SHARE of the free sites.
set block [ord::get_db_block]
set db [ord::get_db]

set free_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set free_area [expr {$free_area + [$row getSiteCount] * [$site getWidth] * double([$site getHeight])}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set free_area [expr {$free_area - [$master getWidth] * double([$master getHeight])}]
  }
}

set vt [string range $::env(TAP_CELL_NAME) [string last _ $::env(TAP_CELL_NAME)] end]
set cells {}
foreach drive {10 6 4 2 1} {
  lappend cells "DECAPx${drive}_ASAP7_75t$vt" $drive
}
set largest [$db findMaster [lindex $cells 0]]
set unit_area [expr {[$largest getWidth] * double([$largest getHeight]) / 10}]
set target [expr {int($::env(PARTITION_DECAP_SHARE) * $free_area / $unit_area)}]

set_pdnsim_net_voltage -net VDD -voltage $::env(VOLTAGE)
analyze_power_grid -net VDD
insert_decap -target_cap $target -cells $cells -net VDD
global_connect

set count 0
foreach inst [$block getInsts] {
  if {[string match DECAP* [[$inst getMaster] getName]]} {
    incr count
  }
}
puts [format "Decaps: %d cells for %d DECAPx1 equivalents, %.0f um2 of free sites before" \
  $count $target [expr {$free_area / [$block getDbUnitsPerMicron] ** 2}]]
