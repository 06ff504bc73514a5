source [file join [file dirname [info script]] common.tcl]

set path [input_file REPORT_ODB]
set sdc [input_file REPORT_SDC]
set spef [optional_setting REPORT_SPEF]
set corner [setting REPORT_CORNER slow]
set groups [setting PORT_GROUPS {stream {stream_in_* stream_out_*} register {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}}]
set latency_group [setting LATENCY_GROUP stream]
set latency_limit [setting LATENCY_LIMIT 350]
set skew_share [setting SKEW_SHARE 5]
set skew_floor [setting SKEW_FLOOR 30]
set tree_fanout [setting TREE_FANOUT 64]
set offset_limit [setting OFFSET_LIMIT 300]

if {![dict exists $groups $latency_group]} {
  report_abort "LATENCY_GROUP $latency_group is none of the groups [dict keys $groups]"
}

read_libraries $corner {*}[optional_setting REPORT_VIEWS]
read_db $path

# CONSTRAINTS AND PARASITICS
# The functional constraints as sign-off reads them, with the tree built and clocks propagated
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  if {![file readable $spef]} {
    report_abort "REPORT_SPEF: cannot read $spef"
  }
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  source [setting FLOW_HOME]/platforms/asap7/setRC.tcl
  set parasitics "estimated from placement"
  set clock_layer [optional_setting CLOCK_WIRE_LAYER]
  if {$clock_layer ne ""} {
    set_wire_rc -clock -layer $clock_layer
    append parasitics ", clock wires on $clock_layer"
  }
  estimate_parasitics -placement
}
puts "[[ord::get_db_block] getName] ([file tail $path]), $corner corner, func constraints, parasitics $parasitics"

# PORT REGISTERS
# Traced from the ports: the registers that an input reaches first and those that drive an output
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

proc port_registers {patterns} {
  global clock_pins
  set ports [get_ports -quiet $patterns]
  set found [dict create]
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $clock_pins $name]} {
        dict set found $name [dict get $clock_pins $name]
      }
    }
  }
  return [list [llength $ports] $found]
}

# The widest net on a register's clock path. Before the tree is built one net carries the clock to
# hundreds of sinks; a built tree drives a few dozen at most.
proc widest_clock_net {pin} {
  get_property $pin arrival_max_rise
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return -1
  }
  set widest 0
  foreach step [$path pins] {
    if {[$step is_top_level_port]} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $step] -filter "direction == input"]
    set widest [expr {max($widest, [llength $loads])}]
  }
  return $widest
}

# LATENCY AND SPREAD
# Latency is the late arrival of the rising clock edge at the register, with its derate. The spread
# counts, as the port budgets do, from the midpoint of early and late arrival at each register.
foreach {group patterns} $groups {
  lassign [port_registers $patterns] port_count registers
  if {$port_count == 0 || [dict size $registers] == 0} {
    report_abort "group $group: no registers found from $port_count ports matching $patterns"
  }

  set clocks {}
  set widest 0
  set latest -1e30
  set midpoints {}
  dict for {name pin} $registers {
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    set widest [expr {max($widest, [widest_clock_net $pin])}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {abs($late) > 1e20 || abs($early) > 1e20} {
      report_abort "group $group: no clock edge reaches $name"
    }
    if {$late > $latest} {
      set latest $late
      set latest_name $name
    }
    lappend midpoints $name [expr {($late + $early) / 2.0}]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    report_abort "group $group: registers on clocks {$clocks}, expected one"
  }
  if {$widest > $tree_fanout || $widest < 0} {
    report_abort "group $group: no clock tree, a net on the clock path drives $widest pins (at most $tree_fanout in a tree)"
  }

  set count [dict size $registers]
  set mean [expr {[tcl::mathop::+ {*}[dict values $midpoints]] / $count}]
  set group_mean($group) $mean
  set group_clock($group) $clocks
  set spread 0.0
  dict for {name midpoint} $midpoints {
    if {abs($midpoint - $mean) >= $spread} {
      set spread [expr {abs($midpoint - $mean)}]
      set spread_name $name
    }
  }

  # The insertion delay target holds at the slow corner
  set latency_text [format "insertion delay %s: %.1f ps at %s, latest of %d registers on %s, limit %g ps at the slow corner" \
    $group $latest $latest_name $count $clocks $latency_limit]
  if {$group eq $latency_group && $corner eq "slow"} {
    report_item [expr {$latest <= $latency_limit}] $latency_text
  } elseif {$group eq $latency_group} {
    puts "note: $latency_text"
  }
  set period [get_property [get_clocks $clocks] period]
  set skew_limit [expr {max($skew_share * $period / 100.0, $skew_floor)}]
  report_item [expr {$spread <= $skew_limit}] [format \
    "port register spread %s: %.1f ps from the mean of %.1f ps at %s, %d registers on %s, limit %.1f ps (%g%% of %g ps or %g ps)" \
    $group $spread $mean $spread_name $count $clocks $skew_limit $skew_share $period $skew_floor]
}

# BRANCH OFFSET
# The port budgets count from the mean clock arrival over every register and macro, which the
# latency group's own branch leads by this offset. The stream input window shrinks by as much.
set clock_mean [mean_clock_arrival $group_clock($latency_group)]
if {$clock_mean <= 0} {
  report_abort "no mean arrival of $group_clock($latency_group)"
}
set offset [expr {$clock_mean - $group_mean($latency_group)}]
set offset_text [format "branch offset %s: mean arrival of %s %.1f ps, %.1f ps after the group's mean of %.1f ps, limit %g ps" \
  $latency_group $group_clock($latency_group) $clock_mean $offset $group_mean($latency_group) $offset_limit]
if {$corner eq "slow"} {
  report_item [expr {$offset <= $offset_limit}] $offset_text
} else {
  puts "note: $offset_text"
}

report_end "CLOCK LATENCY"
