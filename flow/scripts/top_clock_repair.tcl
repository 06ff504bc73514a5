set block [ord::get_db_block]

# The net at the head of a chain of clock buffers and inverters
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $net
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

# SRAM CLOCK PINS
# Each SRAM takes the leaf net of the flop nearest its clock pin among the flops of its own
# clock, so it is clocked with the registers around it.
set roots [dict create]
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  set name [$net getName]
  if {![dict exists $roots $name]} {
    dict set roots $name [[tree_root $net] getName]
  }
  lappend leaves [list [dict get $roots $name] $net [$inst getLocation]]
}

foreach entry $::top_sram_clocks {
  lassign $entry inst_name root_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  set box [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf root net location
    if {$root ne $root_name} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - [$box xMin]) + abs([lindex $location 1] - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 992 "No flop of $root_name for the clock pin of $inst_name."
  }
  # Hung on the leaf itself, the SRAM's pin and its 40 um of wire took the leaf to 61.6 ps of
  # slew at TT, over the 60 ps limit (run t6). A buffer beside the leaf's own, on the same input,
  # drives the pin alone.
  set leaf_buffer [[$best getFirstOutput] getInst]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    utl::error FLW 993 "The leaf [$best getName] for $inst_name is driven by [$leaf_buffer getName], not a buffer."
  }
  set leaf_input [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_SRAM_CLOCK_BUFFER)] \
    [string map {/ _} $inst_name]_clock_buffer]
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block [string map {/ _} $inst_name]_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf_input
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "Clock pin of %s driven beside %s, %.1f um from its flop" $inst_name [$leaf_buffer getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# STREAM CLOCK BRANCH
# A copy of the top's group gate, next to the clock mux, feeds a buffered trunk along the spine
# to each stream column, where leaf buffers drive the column in slices of equal height. The copy
# takes the gate's enable, so the columns still shift in the top's turn, and it sits ahead of the
# tree's own buffers. The branch is not balanced with the rest of the tree, which runs later by
# the partitions' latency. Between the two lie stage 1 to 2, whose hold repair absorbs the skew,
# and stage 3 to 4, whose setup does.
set dbu [$block getDbUnitsPerMicron]
set gate [$block findInst $::top_stream_gate]
set mux_net [tree_root [[$gate findITerm CLK] getNet]]
set mux [[$mux_net getFirstOutput] getInst]
set stream_gate [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_STREAM_GATE)] stream_clock_gate]
$stream_gate setLocation {*}[$mux getLocation]
$stream_gate setPlacementStatus PLACED
[$stream_gate findITerm CLK] connect $mux_net
[$stream_gate findITerm ENA] connect [[$gate findITerm ENA] getNet]
[$stream_gate findITerm SE] connect [[$gate findITerm SE] getNet]
set root [odb::dbNet_create $block stream_clock]
$root setSigType CLOCK
[$stream_gate findITerm GCLK] connect $root
puts "Stream clock gate beside [$mux getName], enabled with [$gate getName]"

set gate_box [$stream_gate getBBox]
set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
set trunk_master [[ord::get_db] findMaster $::env(TOP_STREAM_TRUNK_BUFFER)]
set leaf_master [[ord::get_db] findMaster $::env(TOP_STREAM_LEAF_BUFFER)]
set step [expr {round($::env(TOP_STREAM_TRUNK_STEP) * $dbu)}]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

proc place_buffer {block master name x y input output} {
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $inst
}

set sides [dict create]
foreach name $::top_stream_flops {
  set inst [$block findInst $name]
  set side [expr {[lindex [$inst getLocation] 0] < $die_middle ? "west" : "east"}]
  dict lappend sides $side $inst
}

# Both columns get as many trunk buffers as the farther one needs, so that they are clocked together
set gate_reach 0
dict for {side flops} $sides {
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set gate_reach [expr {max($gate_reach, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
}
set count [expr {max(1, int(ceil(double($gate_reach) / $step)))}]

dict for {side flops} $sides {
  set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
  set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
  set column_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set column_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

  # Trunk up to the spine's centre line, then along it, a buffer every step and the last at the
  # column's centre, so that none lands on a partition
  set rise [expr {abs($column_y - $gate_y)}]
  set distance [expr {$rise + abs($column_x - $gate_x)}]
  set input $root
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {double($distance) * $index / $count}]
    if {$along <= $rise} {
      set x $gate_x
      set y [expr {$gate_y + ($column_y > $gate_y ? $along : -$along)}]
    } else {
      set x [expr {$gate_x + ($column_x > $gate_x ? $along - $rise : $rise - $along)}]
      set y $column_y
    }
    set output [odb::dbNet_create $block stream_clock_${side}_$index]
    $output setSigType CLOCK
    place_buffer $block $trunk_master stream_clock_${side}_buffer_$index $x $y $input $output
    set input $output
  }

  # Leaves, each driving a slice of the column
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} $flops]
  set slices [expr {int(ceil(double([llength $flops]) / $::env(TOP_STREAM_LEAF_FANOUT)))}]
  set size [expr {int(ceil(double([llength $flops]) / $slices))}]
  for {set slice 0} {$slice < $slices} {incr slice} {
    set members [lrange $flops [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex [$flop getLocation] 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex [$flop getLocation] 1}]] / [llength $members]}]
    set leaf [odb::dbNet_create $block stream_clock_${side}_leaf_$slice]
    $leaf setSigType CLOCK
    place_buffer $block $leaf_master stream_clock_${side}_leaf_buffer_$slice $x $y $input $leaf
    foreach flop $members {
      [$flop findITerm CLK] connect $leaf
    }
  }
  puts [format "Stream clock %s: %d trunk buffers over %.1f um, %d leaves for %d flops" $side $count \
    [expr {$distance / double($dbu)}] $slices [llength $flops]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the port registers, which exists only
# now, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# TEST MODE SKEW
# In test mode scan_clk reaches the register port's flops through their own mux and tree, which
# the tree builder balanced apart from the core tree. Those flops came out about 200 ps early, and
# the chains and capture paths from them into the core missed hold by as much, beyond what repair
# mended. Buffers after the register clock mux bring their mean arrival to that of the core flops
# at every corner, within one buffer. In functional mode reg_clk is asynchronous to clk and its
# port budgets count from its own mean arrival, so the delay costs nothing there.
proc test_skews {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set register_pins [dict keys [dict get $latencies reg_clk]]
  set times [dict create]
  dict for {pin corners} [dict get $latencies scan_clk] {
    set side [expr {$pin in $register_pins ? "register" : "core"}]
    dict for {corner time} $corners {
      dict lappend times $corner $side $time
    }
  }
  set skews [dict create]
  dict for {corner sides} $times {
    set sums [dict create register {} core {}]
    foreach {side time} $sides {
      dict lappend sums $side $time
    }
    set means [dict map {side values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
    dict set skews $corner [sta::time_sta_ui [expr {[dict get $means core] - [dict get $means register]}]]
  }
  return $skews
}

set register_pin [lindex [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] reg_clk]] 0]
set root [[sta::sta_to_db_pin $register_pin] getNet]
while {1} {
  set driver ""
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set master [[$driver getMaster] getName]
  if {[string match ICG* $master]} {
    set root [[$driver findITerm CLK] getNet]
  } elseif {[regexp {^(BUF|INV)} $master]} {
    set root [[$driver findITerm A] getNet]
  } else {
    break
  }
}
set location [lmap value [$driver getLocation] {ord::dbu_to_microns $value}]
set step [dict create]
for {set count 0} {$count < $::env(TOP_TEST_SKEW_BUFFERS)} {incr count} {
  set skews [test_skews]
  puts "Test mode skew, core less register port: [dict map {corner skew} $skews {format %.1f $skew}]"
  set done [expr {[tcl::mathfunc::min {*}[dict values $skews]] <= 0}]
  dict for {corner skew} $step {
    if {[dict get $skews $corner] < $skew / 2.0} {
      set done 1
    }
  }
  if {$done} {
    break
  }
  insert_buffer -buffer_cell $::env(TOP_TEST_SKEW_BUFFER) -net [$root getName] -location $location \
    -buffer_name register_skew_buffer -net_name register_skew
  estimate_parasitics -placement
  dict for {corner skew} $skews {
    dict set step $corner [expr {$skew - [dict get [test_skews] $corner]}]
  }
}
puts "Test mode skew: $count buffers after [$driver getName]"

# STREAM HOLD
# The stream's second stage is clocked about 430 ps after the first at SS, so each of its 130
# inputs needs that much delay besides the wire. Hold repair moved one buffer at a time there and
# stalled, so a chain of the kit's delay cells goes in front of each input, as many as the
# slow corner's hold slack asks for. The platform bars the delay cells with every other xp cell.
# Routing took 26 ps of the placement estimate back there (run t6), so the chains aim wider than
# the repair's margin.
estimate_parasitics -placement
set chained 0
set chains {}
foreach name $::top_stream_flops {
  if {![string match $::env(TOP_STREAM_FIRST_STAGE) $name]} {
    continue
  }
  set sinks {}
  foreach pin [get_fanout -from [get_pins $name/QN] -endpoints_only -flat] {
    set sink [get_full_name [get_cells -of_objects $pin]]
    if {[get_property $pin lib_pin_name] eq "D" && ![string match $::env(TOP_STREAM_FIRST_STAGE) $sink]} {
      lappend sinks $pin
    }
  }
  foreach pin $sinks {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack < -$::env(TOP_HOLD_DELAY_PS) * 12} {
      utl::error FLW 997 "Hold slack $slack ps at [get_full_name $pin] is beyond a chain of delay cells."
    }
    lappend chains [get_full_name $pin] [expr {int(ceil(($::env(TOP_STREAM_HOLD_MARGIN) - $slack) / $::env(TOP_HOLD_DELAY_PS)))}]
  }
}

# Slacks first, then the cells, placed on the flop and legalized below
set delay_master [[ord::get_db] findMaster $::env(TOP_HOLD_DELAY_CELL)]
foreach {name needed} $chains {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set flop [$iterm getInst]
  set input [$iterm getNet]
  $iterm disconnect
  for {set count 0} {$count < $needed} {incr count} {
    set cell [odb::dbInst_create $block $delay_master stream_hold_delay_$chained]
    $cell setLocation {*}[$flop getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    set input [odb::dbNet_create $block stream_hold_$chained]
    [$cell findITerm Y] connect $input
    incr chained
  }
  $iterm connect $input
}
global_connect
detailed_placement
puts "Stream hold: $chained delay cells in front of the second stage"
estimate_parasitics -placement

# LONG WIRES
# The spine's nets to the partitions and the ports run up to 250 um. The estimates before
# routing put a BUFx2 on 165 um of wire at 282 ps of slew, and the routed top at 455 ps against
# the limit of 320 (run t6). A wire of 100 um behind that buffer stays near 190 ps, so longer
# nets are split, within the margins that the flow gives repair elsewhere.
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN) -verbose
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# The kit's delay cells (HB1xp67 to HB4xp67) carry more delay for their area than any buffer, but
# the platform bars them with every other xp cell. They are freed for hold repair here only.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {[llength $delay_cells] == 0} {
  utl::error FLW 998 "No delay cells HB*xp67 in the libraries."
}
unset_dont_use $delay_cells
repair_timing_helper
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
