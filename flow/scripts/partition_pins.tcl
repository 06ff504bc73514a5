set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set middle [expr {$width / 2}]

set east_pins {}
set chain_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain]} {
    dict lappend chain_pins $chain $name
  } elseif {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    lappend east_pins $name
  }
}

# Every pin is on the north edge, which faces the spine in every copy. The east end faces the die
# centre, where the top's pick, flip register, load engine and clock gates sit, so the loop, load,
# clock, reset and test pins share the east half. Each chain's ends sit above its own slice.
set_io_pin_constraint -pin_names $east_pins -region [format "top:%.3f-%.3f" $middle $width]

set chains [dict size $chain_pins]
dict for {chain names} $chain_pins {
  set slice_west [expr {$chain * $width / $chains}]
  set slice_east [expr {($chain + 1) * $width / $chains}]
  set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $slice_west $slice_east]
}
