# STREAM STAGES
# The stream crosses the die in four register stages. Each stage is placed as a column across the
# spine, one flop a row in bit order, the first at the west edge, the last at the east edge and
# the middle two a third of the width apart, so that no stage-to-stage wire is longer than a third
# of the die. The flops are fixed there before global placement, which pulls the logic that they
# feed around them. The placer's regions were tried for this and diverged on narrow columns.
# The stages are traced back from the stream_out ports through buffers and inverters, so they are
# found by their wiring rather than by their names.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master findMTerm D] ne "NULL"}]
}

# The flop or input port behind a net, through buffers and inverters
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [is_flop $driver]} {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set nets {}
foreach bterm [$block getBTerms] {
  if {[string match stream_out_* [$bterm getName]]} {
    lappend nets [$bterm getNet]
  }
}

set stages [dict create]
for {set stage 4} {$stage >= 1} {incr stage -1} {
  set flops {}
  foreach net $nets {
    set flop [source_of $net]
    if {$flop eq "" || [string match *dbBTerm $flop] || ![is_flop $flop]} {
      set what [expr {$net eq "NULL" ? "an open input" : [$net getName]}]
      utl::error FLW 961 "Stream stage $stage: $what does not come from a flop."
    }
    lappend flops $flop
  }
  dict set stages $stage $flops
  set nets {}
  foreach flop $flops {
    lappend nets [[$flop findITerm D] getNet]
  }
}

foreach net $nets {
  set port [source_of $net]
  if {$port eq "" || ![string match *dbBTerm $port] || ![string match stream_in_* [$port getName]]} {
    set what [expr {$net eq "NULL" ? "an open input" : [$net getName]}]
    utl::error FLW 962 "Stream stage 1: $what does not come from a stream_in port."
  }
}

# SPINE ROWS
set partition_top [$die yMin]
set partition_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "anc_partition"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$die yMin]} {
    set partition_top [expr {max($partition_top, [$box yMax])}]
  } else {
    set partition_bottom [expr {min($partition_bottom, [$box yMin])}]
  }
}

# Each spine row keeps its free stretches between the taps and endcaps already placed in it
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $partition_top && [$box yMax] <= $partition_bottom} {
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing] \
      [expr {abs([$box yMin] + [$box yMax] - $partition_top - $partition_bottom)}]]
  }
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_at {occupied y start end} {
  if {![dict exists $occupied $y]} {
    return 1
  }
  foreach span [dict get $occupied $y] {
    lassign $span west east
    if {$start < $east && $end > $west} {
      return 0
    }
  }
  return 1
}

# PLACEMENT
# Rows are taken from the middle of the spine outwards, so each column is centred on it
set rows [lsort -integer -index 5 $rows]

dict for {stage flops} $stages {
  set centre [expr {[$die xMin] + ($stage - 1) * [$die dx] / 3}]
  set flops [lmap name [lsort -dictionary [lmap flop $flops {$flop getName}]] {$block findInst $name}]
  set reaching {}
  foreach row $rows {
    if {[lindex $row 1] <= $centre && $centre <= [lindex $row 2]} {
      lappend reaching $row
    }
  }
  if {[llength $reaching] < [llength $flops]} {
    utl::error FLW 964 "Stream stage $stage: [llength $reaching] spine rows reach x = [expr {$centre / double($dbu)}] um, too few for [llength $flops] flops."
  }
  set chosen [lrange $reaching 0 [expr {[llength $flops] - 1}]]
  set chosen [lsort -integer -index 0 $chosen]
  set west [$die xMax]
  set east [$die xMin]
  foreach flop $flops row $chosen {
    lassign $row y row_start row_end orientation pitch
    set width [[$flop getMaster] getWidth]
    set target [expr {min(max($centre - $width / 2, $row_start), $row_end - $width)}]
    set target [expr {$row_start + (($target - $row_start) / $pitch) * $pitch}]
    set placed 0
    for {set step 0} {$step < 200 && !$placed} {incr step} {
      foreach x [list [expr {$target + $step * $pitch}] [expr {$target - $step * $pitch}]] {
        if {$x >= $row_start && $x + $width <= $row_end && [free_at $occupied $y $x [expr {$x + $width}]]} {
          $flop setOrient $orientation
          $flop setLocation $x $y
          $flop setPlacementStatus FIRM
          dict lappend occupied $y [list $x [expr {$x + $width}]]
          set west [expr {min($west, $x)}]
          set east [expr {max($east, $x + $width)}]
          set placed 1
          break
        }
      }
    }
    if {!$placed} {
      utl::error FLW 963 "Stream stage $stage: no free site near [expr {$target / double($dbu)}] um for [$flop getName]."
    }
  }
  puts [format "Stream stage %d: %d flops fixed in x %.2f to %.2f um" $stage [llength $flops] \
    [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]]
}

# CLOCK ROOT
# The clock muxes and the group gates sit at the centre of the spine, where the trunk from the
# south clock port arrives and from where the stream branch runs the same length to either end.
# Each takes the free site nearest the die's centre line on the rows nearest the spine's middle.
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set roots {}
foreach inst [$block getInsts] {
  foreach pattern $::env(TOP_CLOCK_ROOT_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      lappend roots $inst
      break
    }
  }
}
if {[llength $roots] < 7} {
  utl::error FLW 965 "Clock root: [llength $roots] cells match TOP_CLOCK_ROOT_CELLS, at least the two muxes and seven gates expected."
}
foreach inst $roots {
  set width [[$inst getMaster] getWidth]
  set placed 0
  foreach row [lrange $rows 0 9] {
    lassign $row y row_start row_end orientation pitch
    set target [expr {$row_start + (($centre - $width / 2 - $row_start) / $pitch) * $pitch}]
    for {set step 0} {$step < 100 && !$placed} {incr step} {
      foreach x [list [expr {$target + $step * $pitch}] [expr {$target - $step * $pitch}]] {
        if {$x >= $row_start && $x + $width <= $row_end && [free_at $occupied $y $x [expr {$x + $width}]]} {
          $inst setOrient $orientation
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          dict lappend occupied $y [list $x [expr {$x + $width}]]
          set placed 1
          break
        }
      }
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    utl::error FLW 966 "Clock root: no free site near the centre for [$inst getName]."
  }
}
puts "Clock root: [llength $roots] cells fixed at the centre of the spine"
