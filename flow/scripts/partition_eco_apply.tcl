# Makes the swaps that partition_eco.tcl chose on a fresh read of 6_1_fill.odb: each line of
# 6_eco_swaps.txt names an instance, its master and the master that it takes. Nothing else in the
# database changes.
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
set file [open $::env(OBJECTS_DIR)/6_eco_swaps.txt]
while {[gets $file line] >= 0} {
  if {[llength $line] != 3} {
    utl::error FLW 974 "Unreadable ECO line: $line"
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 975 "ECO: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    utl::error FLW 976 "ECO: $name is a [[$inst getMaster] getName], not a $old"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL"} {
    utl::error FLW 977 "ECO: no master $new"
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 978 "ECO: $name could not take $new"
  }
  incr count
}
close $file
puts "ECO applied: $count cells swapped"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
