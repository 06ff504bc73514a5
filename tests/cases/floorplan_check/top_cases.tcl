# Bad inputs for scripts/check_floorplan.py at the top: writes a copy of the placed top with the one
# fault that BAD_CASE names.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]

proc move_pin {bterm layer dx dy} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [expr {$layer eq "" ? [[$box getTechLayer] getName] : $layer}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $name] [expr {$x0 + $dx}] [expr {$y0 + $dy}] \
      [expr {$x1 + $dx}] [expr {$y1 + $dy}]
  }
  $bpin setPlacementStatus PLACED
}

# A macro is FIRM, so it is released for the move and fixed again
proc move_inst {inst dx dy {orientation ""}} {
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  if {$orientation ne ""} {
    $inst setOrient $orientation
  }
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus $status
}

proc grow_die {block dx dy} {
  set die [$block getDieArea]
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $dx}] [expr {[$die yMax] + $dy}]]
  $block setCoreArea [$block getDieArea]
}

proc srams_west_first {block} {
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "anc_partition"} {
      lappend srams [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]
}

switch $::env(BAD_CASE) {
  wide_channel {
    # The outline rounded up by one site, as run t2 had it: the east column and the east pins
    # move one site east
    set step [$site getWidth]
    set east [$die xMax]
    grow_die $block $step 0
    foreach name {u_part1 u_part3} {
      move_inst [$block findInst $name] $step 0
    }
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND} && [[$bterm getBBox] xMax] == $east} {
        move_pin $bterm "" $step 0
      }
    }
  }
  tall_die {
    # Two rows taller than 1.6:1, the north row still flush with the north edge
    set step [expr {2 * [$site getHeight]}]
    grow_die $block 0 $step
    foreach name {u_part0 u_part1} {
      move_inst [$block findInst $name] 0 $step
    }
  }
  moved_partition {
    # Part 1 moved 0.1 um west into the channel
    move_inst [$block findInst u_part1] [expr {-round(0.1 * $dbu)}] 0
  }
  flipped_partition {
    # Part 2 mirrored (MX) in its own corner, its north edge away from the spine
    move_inst [$block findInst u_part2] 0 0 MX
  }
  low_north_row {
    # The north row moved down by whole rows until the spine is just under the specification's
    # 46 um minimum
    set spine [expr {[[[$block findInst u_part0] getBBox] yMin] - [[[$block findInst u_part2] getBBox] yMax]}]
    set rows [expr {($spine - round(46.0 * $dbu)) / [$site getHeight] + 1}]
    foreach name {u_part0 u_part1} {
      move_inst [$block findInst $name] 0 [expr {-$rows * [$site getHeight]}]
    }
  }
  pin_side {
    # A stream output on the west edge
    set bterm [$block findBTerm stream_out_valid]
    move_pin $bterm "" [expr {[$die xMin] - [[$bterm getBBox] xMin]}] 0
  }
  pin_m8 {
    # A register-port pin on M8, above the top's routing layers
    move_pin [$block findBTerm reg_ack] M8 0 0
  }
  cell_in_keepout {
    # A standard cell 1 um west of the west SRAM, inside its keep-out
    set sram [lindex [srams_west_first $block] 0]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        break
      }
    }
    set box [$sram getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] - round(1.0 * $dbu) - [[$inst getMaster] getWidth]}] \
      [expr {[$box yMin] + [$site getHeight]}]
  }
  flipped_sram {
    # The west SRAM turned MY in place, its pins facing the centre
    move_inst [lindex [srams_west_first $block] 0] 0 0 MY
  }
  swapped_chain {
    # Chains 0 and 8 swap their partition inputs, so chain 0 runs through part 1
    set first [[$block findInst u_part0] findITerm {scan_in[0]}]
    set second [[$block findInst u_part1] findITerm {scan_in[0]}]
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
  }
  default {
    error "No bad case $::env(BAD_CASE)"
  }
}
write_db $::env(BAD_ODB)
