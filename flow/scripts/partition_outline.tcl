# MEASURED AREAS
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] == 0 || [llength $macros] % 2 != 0} {
  utl::error FLW 901 "The partition needs its coupling SRAMs in pairs; found [llength $macros]."
}

# Scan replacement after the floorplan enlarges every flop; count it in now
set scan_growth 0.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  set flop_master [$inst getMaster]
  set scan_growth [expr {$scan_growth + ([$scan_master getWidth] - [$flop_master getWidth]) \
    * [$flop_master getHeight] / double($dbu * $dbu)}]
}

set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

# OUTLINE
# Width: mirrored SRAM pairs side by side, each pair's pin edges facing its lane channel, in whole sites
set site [[$db findMaster $::env(TAP_CELL_NAME)] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_pair [expr {2 * [$site getHeight] / double($dbu)}]

set pairs [expr {[llength $macros] / 2}]
set utilization [expr {$::env(PARTITION_UTILIZATION) / 100.0}]
set final_cells [expr {($cell_area + $scan_growth) * $::env(PARTITION_CELL_GROWTH)}]
set margin $row_pair

# Width: mirrored SRAM pairs side by side, each pair's pin edges facing its lane channel, in whole
# sites. Height: the expected final cell area and the SRAMs at the target utilization, in whole row
# pairs. The channels widen a site at a time until the top's die, two copies wide with the column
# channel between them and 1.6 times as wide as tall, keeps the spine between the rows.
set lane_channel $::env(PARTITION_LANE_CHANNEL)
while 1 {
  set width [expr {$pairs * (2 * $macro_width + $lane_channel)}]
  set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
  set height [expr {($final_cells + $macro_area) / ($utilization * $width)}]
  set height [expr {ceil($height / $row_pair) * $row_pair}]
  set die_width [expr {2 * ($width + 2 * $margin) + $::env(PARTITION_COLUMN_CHANNEL)}]
  set spine [expr {$die_width / $::env(PARTITION_DIE_ASPECT) - 2 * ($height + 2 * $margin)}]
  if {$spine >= $::env(PARTITION_SPINE_MIN)} {
    break
  }
  set lane_channel [expr {$lane_channel + 4 * $site_width / $pairs}]
}
set ::env(PARTITION_LANE_CHANNEL_USED) $lane_channel
puts [format "Partition outline: lane channels %.2f um, spine at the top %.1f um" $lane_channel $spine]

set strip [expr {$height - $macro_height - $::env(MACRO_ROWS_HALO_Y)}]
if {$strip < $::env(PARTITION_STRIP_MIN)} {
  utl::warn FLW 902 [format "The north strip would be %.1f um; the outline is raised to keep %.1f um." \
    $strip $::env(PARTITION_STRIP_MIN)]
  set height [expr {ceil(($macro_height + $::env(MACRO_ROWS_HALO_Y) + $::env(PARTITION_STRIP_MIN)) \
    / $row_pair) * $row_pair}]
  set strip [expr {$height - $macro_height - $::env(MACRO_ROWS_HALO_Y)}]
}

puts [format "Partition outline: cells %.1f um2 (scan %.1f), SRAMs %.1f um2, %.2f x %.2f um, north strip %.1f um" \
  $cell_area $scan_growth $macro_area $width $height $strip]
puts [format "Partition outline: expected final utilization %.1f%%" \
  [expr {100.0 * ($final_cells + $macro_area) / ($width * $height)}]]

# The margin of two rows all round keeps the rails off the die edge: on the south and north edges
# they lose their vias, and on the west and east edges pdngen makes M1 and M2 supply pins of them.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
