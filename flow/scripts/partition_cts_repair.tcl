set block [ord::get_db_block]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# A clock net runs free when no clock gate lies between it and the clock port
proc runs_free {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [input_net [$driver getInst]]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

# SRAM CLOCKS
# Each SRAM gets a clock buffer of its own beside its clock pin, since the pin's 25 fF on a leaf net
# gave 100 ps of slew. The buffer shares its input net with the driver of the leaf buffer nearest to
# the pin, so the SRAM is clocked about a buffer delay ahead of the registers that feed it. Its
# inputs need 50 ps of hold and have over 500 ps of setup slack.
set leaves {}
foreach pin [sta::all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![runs_free $net]} {
    continue
  }
  dict set leaves [$net getName] [center [[$driver getInst] getBBox]]
}
if {[dict size $leaves] == 0} {
  utl::error FLW 931 "No free-running leaf of the clock tree was found for the SRAM clocks."
}

set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
foreach sram $::partition_sram_clocks {
  lassign $sram name mterm
  set macro [$block findInst $name]
  set iterm [$macro findITerm $mterm]
  lassign [center [$iterm getBBox]] x y
  set nearest ""
  dict for {net location} $leaves {
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }

  # Two nets up from the leaf, unless the first comes from the clock port
  set tap [input_net [[[$block findNet $nearest] getFirstOutput] getInst]]
  if {[$tap getFirstOutput] ne "NULL"} {
    set tap [input_net [[$tap getFirstOutput] getInst]]
  }

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer$index"]
  # At the SRAM's pin edge; detailed placement then takes it to the nearest row beyond the halo
  set box [$macro getBBox]
  if {$x > ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [$box xMax]
  } else {
    set buffer_x [expr {[$box xMin] - [$buffer_master getWidth]}]
  }
  $buffer setLocation $buffer_x [expr {$y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block "sram_clock$index"]
  $clock_net setSigType CLOCK
  $iterm connect $clock_net
  [$buffer findITerm Y] connect $clock_net
  [$buffer findITerm A] connect $tap
  puts "SRAM clock: $name/$mterm by [$buffer getName] from [$tap getName], above $nearest"
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Port budgets count from the mean clock arrival at the registers, which exists only now
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)

puts [format "Before repair: setup %.1f ps (TNS %.1f), hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts [format "After repair: setup %.1f ps (TNS %.1f), hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_clock_skew -setup
report_clock_skew -hold
