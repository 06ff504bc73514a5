# Bad input for scripts/check_placed.tcl: the placed database with its second SRAM moved onto the first.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set first [lindex $macros 0]
set second [lindex $macros 1]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
write_db $::env(BAD_ODB)
