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
  $iterm connect $best
  puts [format "Clock pin of %s on %s, %.1f um from its flop" $inst_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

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

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
