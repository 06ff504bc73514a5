set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
# The instance names carry the RTL's macro number, so a dictionary sort gives macros 0 to 7
set macros [lsort -dictionary $macros]
set pairs [expr {[llength $macros] / 2}]

set master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]

# The outline widened the lane channels as far as the die needs, so they are read back from it
set lane_channel [expr {floor(($core_width / $pairs - 2 * $macro_width) * 1000.0) / 1000.0}]

# SRAM BAND
# The coupling SRAMs form a band along the south edge. Macro 4b+k serves lanes 32k to 32k+31 in
# bank b, so macros k and 4+k make pair k: bank 0 on the west side turned MY and bank 1 on the
# east side at R0, both with their pin edge on the lane channel between them. Pairs sit back to
# back with no gap, since their outer edges carry no pins. Without -exact, place_macro lifts each
# SRAM onto the M4 track grid of its pins, 36 nm above the core edge. Placed exactly, no track ran
# through the pins and detailed routing failed on them.
for {set k 0} {$k < $pairs} {incr k} {
  set pair_west [expr {$core_west + $k * (2 * $macro_width + $lane_channel)}]
  set bank0 [lindex $macros $k]
  set bank1 [lindex $macros [expr {$k + $pairs}]]
  place_macro -macro_name $bank0 -location [list $pair_west $core_bottom] -orientation MY
  place_macro -macro_name $bank1 -location [list [expr {$pair_west + $macro_width + $lane_channel}] $core_bottom] \
    -orientation R0
  puts "Lane channel $k: $bank0 (MY) and $bank1 (R0)"
}

foreach name $macros {
  [$block findInst $name] setPlacementStatus FIRM
}
