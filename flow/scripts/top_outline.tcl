# PARTITION SIZE
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "anc_partition"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  utl::error FLW 951 "The top needs four anc_partition macros; found [llength $partitions]."
}
set partition [[lindex $partitions 0] getMaster]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]

# OUTLINE
# Two partition columns and the channel between them set the width, the aspect ratio sets the
# height, and the spine between the two rows takes what is left. Both are rounded up to whole
# sites and rows, so that the core reaches every edge of the die and the partitions sit flush
# in its corners.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set width [expr {ceil((2 * $partition_width + $::env(TOP_CHANNEL)) / $site_width) * $site_width}]
set height [expr {ceil($width / $::env(TOP_ASPECT) / $row_height) * $row_height}]
set width [expr {round($width * $dbu) / double($dbu)}]
set height [expr {round($height * $dbu) / double($dbu)}]
set spine [expr {$height - 2 * $partition_height}]

if {$spine < $::env(TOP_SPINE_MIN)} {
  set excess [expr {($::env(TOP_SPINE_MIN) - $spine) / 2}]
  utl::error FLW 952 [format "The spine would be %.2f um, below %.1f um: the %.2f x %.2f um %s" \
    $spine $::env(TOP_SPINE_MIN) $partition_width $partition_height \
    [format "partition is %.2f um too tall for a %.1f:1 outline." $excess $::env(TOP_ASPECT)]]
}

puts [format "Top outline: partition %.2f x %.2f um, die %.3f x %.3f um (%.4f:1), channel %.3f um, spine %.2f um" \
  $partition_width $partition_height $width $height [expr {$width / $height}] \
  [expr {$width - 2 * $partition_width}] $spine]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list 0 0 $width $height]
