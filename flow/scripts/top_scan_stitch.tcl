set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set column_width [expr {$::env(TOP_SCAN_COLUMN) * $dbu}]
set first_stages $::env(TOP_SCAN_SYNC_FIRST)

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The partition chain input that a scan_in port reaches, through the buffers that the flow put on it
proc chain_pin {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        return $iterm
      }
      if {[string match BUF* [$master getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return "NULL"
}

# Splits a list of {x y inst} in two after sorting on x (index 0) or y (index 1)
proc divide {flops index order count} {
  set sorted [lsort -integer $order -index $index $flops]
  return [list [lrange $sorted 0 [expr {$count - 1}]] [lrange $sorted $count end]]
}

proc total_length {segments lengths} {
  set sum 0
  foreach segment $segments {
    incr sum [dict get $lengths $segment]
  }
  return $sum
}

# SEGMENTS
# Segment i runs from scan_in[i] to the partition chain input that the RTL connects to that port.
set pins [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> i]} {
    continue
  }
  set pin [chain_pin $bterm]
  if {$pin eq "NULL"} {
    utl::error FLW 981 "[$bterm getName] reaches no partition chain input."
  }
  dict set pins $i $pin
}
set segments [lsort -integer [dict keys $pins]]
set count [llength $segments]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[center $inst] $inst]
  }
}
set total [llength $flops]

# The net ahead of the clock gates and buffers that drive a clock pin
proc clock_root {net} {
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
  return $net
}

# The root that clocks most flops carries the core clock. Functional mode times scan_in against
# it and cuts those paths, so a segment that started on a reg_clk flop would leave that crossing
# unbounded. Each segment starts on a core clock flop.
set roots [dict create]
set clocked [dict create]
foreach flop $flops {
  set net [[[lindex $flop 2] findITerm CLK] getNet]
  if {![dict exists $roots $net]} {
    dict set roots $net [clock_root $net]
  }
  dict incr clocked [dict get $roots $net]
}
set core_clock [lindex [lsort -integer -decreasing -stride 2 -index 1 $clocked] 0]
puts "Core clock of the segments: [$core_clock getName]"

if {$total < $count} {
  utl::error FLW 982 "Only $total scan flops for $count segments."
}

set lengths [dict create]
foreach i $segments {
  dict set lengths $i [expr {$total / $count + ($i < $total % $count ? 1 : 0)}]
}

# QUADRANTS
# Each partition takes the top's flops of its own quarter of the spine: west or east of the die's
# centre, and on its own side of the spine. Within a quarter, segments take slices of equal
# length from west to east in the order of their partition pins.
set die_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2}]
set groups [dict create]
foreach i $segments {
  lassign [center [[dict get $pins $i] getInst]] x y
  dict lappend groups [expr {$x < $die_x ? "west" : "east"}] $i
}

set quarters {}
lassign [divide $flops 0 -increasing [total_length [dict get $groups west] $lengths]] west_flops east_flops
foreach side {west east} side_flops [list $west_flops $east_flops] {
  set north {}
  set south {}
  foreach i [dict get $groups $side] {
    lassign [center [[dict get $pins $i] getInst]] x y
    if {$y > $die_y} {
      lappend north $i
    } else {
      lappend south $i
    }
  }
  lassign [divide $side_flops 1 -decreasing [total_length $north $lengths]] north_flops south_flops
  lappend quarters $north $north_flops $south $south_flops
}

# CLOCK BRANCHES
# A flop's branch is the net on its clock pin: a gate's output, or the top's clock ahead of the
# gates. The tree builder balances gated branches against each other only coarsely, so a shift
# path from one branch to another needs hold repair. Within a quarter the flops are ordered by
# branch, the branches by their mean x, and each branch by x, so a segment's slice holds whole
# branches wherever it can and crosses from one to the next only at their ends.
proc branch {flop} {
  return [[[[lindex $flop 2] findITerm CLK] getNet] getName]
}

proc by_branch {flops} {
  set members [dict create]
  foreach flop $flops {
    dict lappend members [branch $flop] $flop
  }
  set keys {}
  dict for {name group} $members {
    set sum 0
    foreach flop $group {
      incr sum [lindex $flop 0]
    }
    lappend keys [list $name [expr {$sum / [llength $group]}]]
  }
  set ordered {}
  foreach key [lsort -integer -index 1 $keys] {
    lappend ordered {*}[lsort -integer -index 0 [dict get $members [lindex $key 0]]]
  }
  return $ordered
}

set slices [dict create]
foreach {quarter_segments quarter_flops} $quarters {
  set by_pin [lsort -integer -index 1 [lmap i $quarter_segments {list $i [lindex [center [dict get $pins $i]] 0]}]]
  set quarter_flops [by_branch $quarter_flops]
  set start 0
  foreach entry $by_pin {
    set i [lindex $entry 0]
    set end [expr {$start + [dict get $lengths $i] - 1}]
    dict set slices $i [lrange $quarter_flops $start $end]
    set start [expr {$end + 1}]
  }
}

# ORDER
# A slice is walked in columns of about column_width, an even number of them, up and down in
# turn. The walk ends in the column nearest the partition pin and moving towards it.
proc walk {members pin_x pin_y column_width} {
  set xs [lmap member $members {lindex $member 0}]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(2, 2 * round(($east - $west) / (2.0 * $column_width)))}]
  set step [expr {max(1.0, ($east - $west + 1) / double($columns))}]
  set by_column [dict create]
  foreach member $members {
    dict lappend by_column [expr {min(int(([lindex $member 0] - $west) / $step), $columns - 1)}] $member
  }
  set order [expr {$pin_x >= ($west + $east) / 2 ? "-increasing" : "-decreasing"}]
  set columns_walked [lsort -integer $order [dict keys $by_column]]
  set ys [lmap member $members {lindex $member 1}]
  set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set towards [expr {$pin_y > $middle ? "-increasing" : "-decreasing"}]
  set away [expr {$towards eq "-increasing" ? "-decreasing" : "-increasing"}]
  set walked {}
  set last [expr {[llength $columns_walked] - 1}]
  foreach column $columns_walked {
    set turn [expr {($last - [lsearch $columns_walked $column]) % 2 == 0 ? $towards : $away}]
    lappend walked {*}[lsort -integer $turn -index 1 [dict get $by_column $column]]
  }
  return $walked
}

# A segment never ends on a synchronizer's first stage, which would then drive the partition pin
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

regexp {_ASAP7_75t_\w+$} [[[lindex $flops 0 2] getMaster] getName] vt
set buffer_master [$db findMaster "BUFx2$vt"]

# A slice is walked one branch at a time, the branch farthest from the partition pin first, so
# the segment changes branch as few times as its slice holds branches.
proc walk_branches {members pin_x pin_y column_width} {
  set groups [dict create]
  foreach member $members {
    dict lappend groups [branch $member] $member
  }
  set keys {}
  dict for {name group} $groups {
    set sum 0
    foreach member $group {
      set sum [expr {$sum + abs([lindex $member 0] - $pin_x) + abs([lindex $member 1] - $pin_y)}]
    }
    lappend keys [list $name [expr {$sum / double([llength $group])}]]
  }
  set walked {}
  foreach key [lsort -real -decreasing -index 1 $keys] {
    lappend walked {*}[walk [dict get $groups [lindex $key 0]] $pin_x $pin_y $column_width]
  }
  return $walked
}

# STITCH
set crossings 0
foreach i $segments {
  set pin [dict get $pins $i]
  lassign [center $pin] pin_x pin_y
  set ordered [walk_branches [dict get $slices $i] $pin_x $pin_y $column_width]
  # The last flop drives the partition's scan_in, which the partition times on the core clock: a
  # reg_clk flop there made a crossing from the register port into the partition (run t6)
  for {set j [expr {[llength $ordered] - 1}]} {$j >= 0} {incr j -1} {
    set last [lindex $ordered $j 2]
    if {![matches [$last getName] $first_stages]
        && [dict get $roots [[$last findITerm CLK] getNet]] eq $core_clock} {
      break
    }
  }
  if {$j < 0} {
    utl::error FLW 983 "Segment $i has no core clock flop, other than a synchronizer's first stage, to end on."
  }
  set ordered [concat [lreplace $ordered $j $j] [list [lindex $ordered $j]]]
  for {set j 0} {$j < [llength $ordered]} {incr j} {
    if {[dict get $roots [[[lindex $ordered $j 2] findITerm CLK] getNet]] eq $core_clock} {
      break
    }
  }
  if {$j >= [llength $ordered] - 1} {
    utl::error FLW 984 "Segment $i has no core clock flop to start on."
  }
  set ordered [concat [list [lindex $ordered $j]] [lreplace $ordered $j $j]]

  # The port's net, after the flow's input buffer, feeds the first flop, and the last flop drives
  # the partition pin through a buffer of its own, so its functional net takes no long wire.
  set from [$pin getNet]
  $pin disconnect
  foreach member $ordered {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $from
    set from [[$inst findITerm QN] getNet]
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $from
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_segment_buffer$i"]
  set end_net [odb::dbNet_create $block "scan_segment_end$i"]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $end_net
  $pin connect $end_net
  set last_box [[lindex $ordered end 2] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED

  set changes 0
  for {set j 1} {$j < [llength $ordered]} {incr j} {
    if {[branch [lindex $ordered $j]] ne [branch [lindex $ordered [expr {$j - 1}]]]} {
      incr changes
    }
  }
  incr crossings $changes
  puts [format "Top segment %d: %d flops, %d branch changes, %s/%s" $i [llength $ordered] $changes \
    [[$pin getInst] getName] [[$pin getMTerm] getName]]
}
puts "Top segments: $crossings shift paths from one clock branch to another"

