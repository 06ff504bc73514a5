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
# Two partition columns and a channel of at most TOP_CHANNEL between them set the width, the
# aspect ratio sets the height, and the spine between the two rows takes what is left. The width
# is whole sites and the height whole rows, so that the core reaches every edge of the die and
# the partitions sit flush in its corners.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set width [expr {int(floor((2 * [$partition getWidth] + $::env(TOP_CHANNEL) * $dbu) / $site_width)) * $site_width}]

# The east column is mirrored, so its M5 pins land on the top's M5 tracks only where the die
# width less twice the track offset is a whole number of pitches. Off the tracks, the router
# found no access point for some of them. The width steps down a site at a time until it fits.
lassign [lmap value $::env(TOP_PIN_TRACKS) {expr {round($value * $dbu)}}] track_offset track_pitch
while {($width - 2 * $track_offset) % $track_pitch != 0} {
  incr width -$site_width
}
set height [expr {int(ceil($width / $::env(TOP_ASPECT) / $row_height)) * $row_height}]
set width [expr {$width / double($dbu)}]
set height [expr {$height / double($dbu)}]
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
