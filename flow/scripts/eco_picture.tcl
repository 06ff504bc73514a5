# The release 1.1 ECO's cells on the ECO's final top: the patch's cells, as listed by
# eco_best_iteration.tcl in 6_eco_cells.txt, highlighted among 1.0's, in the spine area that holds
# them (PICTURE_PNG) and on the whole die (PICTURE_DIE_PNG).
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set file [open $::env(PICTURE_CELLS)]
set xs {}
set ys {}
set count 0
while {[gets $file line] >= 0} {
  # split, not list parsing, which would drop the backslashes of escaped names
  lassign [split [string trim $line] " "] name master x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "ECO picture: no instance $name in $::env(PICTURE_ODB)"
  }
  gui::highlight_inst $name 0
  lappend xs $x
  lappend ys $y
  incr count
}
close $file
if {$count == 0} {
  utl::error FLW 962 "ECO picture: no cells listed in $::env(PICTURE_CELLS)"
}
puts "ECO picture: $count cells highlighted"

set margin 12.0
set xs [lsort -real $xs]
set ys [lsort -real $ys]
save_image -area [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
  [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]] -width 2000 $::env(PICTURE_PNG)

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 2400 $::env(PICTURE_DIE_PNG)
