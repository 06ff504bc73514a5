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

# TIMING REPAIR
# The port budgets count from the mean clock arrival at the port registers, which exists only
# now, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
