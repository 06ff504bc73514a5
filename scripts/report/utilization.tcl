source [file join [file dirname [info script]] common.tcl]

set path [input_file REPORT_ODB]
set target [setting UTILIZATION_TARGET 53]
set band [setting UTILIZATION_BAND 3]
set block [open_block $path]

# AREAS
set area [dict create cell 0.0 tap 0.0 macro 0.0 fill 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  dict set area $kind [expr {[dict get $area $kind] + [master_area $master]}]
}
if {[dict get $area cell] == 0} {
  report_abort "[$block getName]: no standard cells in $path"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
if {$core_area <= 0} {
  report_abort "[$block getName]: no core area in $path"
}

# UTILIZATION
# Standard cells, taps and macros over the core, as sign-off counts it; fill and decap are left out.
# The 53% is the target from which the outline was drawn, so a layout outside the band fails.
set used [expr {[dict get $area cell] + [dict get $area tap] + [dict get $area macro]}]
set percent [expr {100.0 * $used / $core_area}]
set low [expr {$target - $band}]
set high [expr {$target + $band}]
report_item [expr {$percent >= $low && $percent <= $high}] [format \
  "utilization %s (%s): %.1f%% = cells %.0f + taps %.0f + macros %.0f over core %.0f um2; target %g%% of the outline, FAIL outside %g to %g%%" \
  [$block getName] [file tail $path] $percent [dict get $area cell] [dict get $area tap] [dict get $area macro] \
  $core_area $target $low $high]

report_end "UTILIZATION"
