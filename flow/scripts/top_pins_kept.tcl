# KEPT PINS
# A speed grade keeps release 1.0's pins, so that its LEF and pin table equal the released ones:
# every signal pin takes the layer and shape that the committed LEF gives it, fixed, and the pin
# placer that follows has none left to place. A pin missing on either side stops the flow.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set file [open $::env(TOP_KEPT_LEF)]
set shapes [dict create]
set pin ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
    # The supply pins are the grid's own
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set pin_layer $layer
  } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    dict lappend shapes $pin [list $pin_layer $x1 $y1 $x2 $y2]
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
close $file

set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  if {![dict exists $shapes $name]} {
    utl::error FLW 985 "Pin $name is not in $::env(TOP_KEPT_LEF)."
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape [dict get $shapes $name] {
    lassign $shape layer x1 y1 x2 y2
    odb::dbBox_create $bpin [$tech findLayer $layer] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  $bpin setPlacementStatus "FIRM"
  dict unset shapes $name
  incr placed
}
if {[dict size $shapes] > 0} {
  utl::error FLW 986 "[dict size $shapes] pins of $::env(TOP_KEPT_LEF) are not ports of the design, [lindex [dict keys $shapes] 0] first."
}
puts "Kept pins: $placed pins placed as in $::env(TOP_KEPT_LEF)"
