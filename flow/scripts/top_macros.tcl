# The four partitions fill the corners of the die. Each is turned so that its north edge faces
# the spine and its east end, where the loop pins sit, faces the centre. The two 256x32 SRAMs
# stand upright in the spine on either side of the loop pins, pin edges outward.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc instances_of {block master} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

# PARTITIONS
set partitions [instances_of $block anc_partition]
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]
set east_column [expr {$die_width - $partition_width}]
set north_row [expr {$die_height - $partition_height}]

set corners [dict create \
  u_part0 [list 0 $north_row MX] \
  u_part1 [list $east_column $north_row R180] \
  u_part2 [list 0 0 R0] \
  u_part3 [list $east_column 0 MY]]

foreach inst $partitions {
  set name [$inst getName]
  if {![dict exists $corners $name]} {
    utl::error FLW 953 "No corner is planned for partition $name."
  }
  lassign [dict get $corners $name] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Partition %s: %s at %.2f %.2f" $name $orientation $x $y]
}

# SPINE
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box yMin] == [$die yMin]} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set spine_bottom [expr {$spine_bottom / double($dbu)}]
set spine_top [expr {$spine_top / double($dbu)}]

# LOOP PINS
# The flip, control and candidate pins of the four copies bound the centre of the spine, where
# the four-way pick and the flip register go.
set loop_west $die_width
set loop_east 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if {![regexp {^(flip|ctl|cand)_} [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set loop_west [expr {min($loop_west, [$box xMin] / double($dbu))}]
    set loop_east [expr {max($loop_east, [$box xMax] / double($dbu))}]
  }
}
puts [format "Loop pins: %.2f to %.2f um" $loop_west $loop_east]

# SRAMS
# Bias memory west of the loop pins, schedule memory east of them, each centred in the spine. An
# SRAM blocks M1 to M4 over 42 um of the spine's height, so it stands clear of the load and loop
# buses that run between the partitions' pins and the centre. Beside the column channel the two
# cut the horizontal routing there, and global routing overflowed.
set srams [instances_of $block fakeram7_256x32]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_y [expr {($spine_bottom + $spine_top - $sram_height) / 2}]
set margin $::env(TOP_SRAM_MARGIN)

set sides [list \
  [list [expr {$loop_west - $margin - $sram_width}] R0] \
  [list [expr {$loop_east + $margin}] MY]]

foreach inst $srams side $sides {
  lassign $side x orientation
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "SRAM %s: %s at %.2f %.2f" [$inst getName] $orientation $x $sram_y]
}

# CHANNELS
# The channels between the partition columns are kept free of logic in global placement, so that
# the south channel stays open for the port wires and the clock trunk that climb it. A soft
# blockage still takes the buffers that repair puts on those wires.
set channel_west [expr {round($partition_width * $dbu)}]
set channel_east [expr {round($east_column * $dbu)}]
foreach {bottom top} [list 0 [expr {round($spine_bottom * $dbu)}] \
                        [expr {round($spine_top * $dbu)}] [$die yMax]] {
  set blockage [odb::dbBlockage_create $block $channel_west $bottom $channel_east $top]
  $blockage setSoft
}

# ROWS
# Rows stop the row halo short of every macro, which leaves room for the vias at their pins and
# keeps the spine's straps clear of the partitions' pins. tapcell's own row cutting misses that
# halo along some partition edges in this floorplan, so the rows are cut here first. The first and
# last rows lie on the die edge, where their rails have no room for vias, and are dropped.
set row_halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set row_halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set keepouts {}
foreach inst [concat $partitions $srams] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $row_halo_x}] [expr {[$box yMin] - $row_halo_y}] \
    [expr {[$box xMax] + $row_halo_x}] [expr {[$box yMax] + $row_halo_y}]]
}
set shortest [expr {round(2.0 * $dbu)}]

foreach row [$block getRows] {
  set box [$row getBBox]
  set name [$row getName]
  set site [$row getSite]
  set orientation [$row getOrient]
  set pitch [$row getSpacing]
  odb::dbRow_destroy $row
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    continue
  }

  set spans [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout west south east north
    if {$north <= [$box yMin] || $south >= [$box yMax]} {
      continue
    }
    set remaining {}
    foreach span $spans {
      lassign $span start end
      if {$east <= $start || $west >= $end} {
        lappend remaining $span
        continue
      }
      if {$west > $start} {
        lappend remaining [list $start $west]
      }
      if {$east < $end} {
        lappend remaining [list $east $end]
      }
    }
    set spans $remaining
  }

  set part 0
  foreach span $spans {
    lassign $span start end
    set start [expr {[$box xMin] + (($start - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
    set sites [expr {($end - $start) / $pitch}]
    if {$sites * $pitch < $shortest} {
      continue
    }
    odb::dbRow_create $block ${name}_$part $site $start [$box yMin] $orientation HORIZONTAL $sites $pitch
    incr part
  }
}
