# The release 1.1 ECO on its final top: the patch's cells (6_eco_cells.txt) highlighted in the
# area that holds them (PICTURE_PNG) and on the whole die (PICTURE_DIE_PNG); with PICTURE_NETS
# and PICTURE_FREE_NETS, the patch's wires (group 0) and the freed nets' wires (group 1) over
# the same area (PICTURE_WIRES_PNG), and among 1.0's M1 and M2 wires in 6 um around the cell
# PICTURE_ZOOM_CELL (PICTURE_ZOOM_PNG).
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

if {[info exists ::env(PICTURE_WIRES_PNG)]} {
  gui::clear_highlights -1
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  set wires 0
  foreach {variable group} {PICTURE_NETS 0 PICTURE_FREE_NETS 1} {
    set file [open $::env($variable)]
    foreach name [split [string trim [read $file]] \n] {
      if {$name eq ""} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        utl::error FLW 963 "ECO picture: no routed net $name in $::env(PICTURE_ODB)"
      }
      gui::highlight_net $name $group
      incr wires
    }
    close $file
  }
  puts "ECO picture: $wires nets highlighted"
  save_image -area [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
    [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]] -width 2400 \
    $::env(PICTURE_WIRES_PNG)
  if {[info exists ::env(PICTURE_ZOOM_PNG)]} {
    set inst [$block findInst $::env(PICTURE_ZOOM_CELL)]
    if {$inst eq "NULL"} {
      utl::error FLW 964 "ECO picture: no instance $::env(PICTURE_ZOOM_CELL)"
    }
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible false
    foreach layer {M1 M2 V1} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    set box [$inst getBBox]
    set cx [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set cy [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    save_image -area [list [expr {$cx - 3}] [expr {$cy - 2}] [expr {$cx + 3}] [expr {$cy + 2}]] \
      -width 2000 $::env(PICTURE_ZOOM_PNG)
  }
}
