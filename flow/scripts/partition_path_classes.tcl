source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_SDC)
estimate_parasitics -placement

# PATH CLASSES
# Each endpoint's worst setup path goes to the first class whose start or end pattern it matches.
# A start or end without a hierarchy divider is a port.
set classes {
  phase  {*odd_phase*}   {}
  sram   {*u_memory*}    {}
  ports  {port}          {port}
  tree   {u_tree*}       {u_tree*}
  lane   {*g_group*}     {*g_group*}
  other  {*}             {}
}

proc class_of {start end} {
  foreach {name starts ends} $::classes {
    foreach pattern $starts {
      if {($pattern eq "port" && [string first / $start] < 0) || [string match $pattern $start]} {
        return $name
      }
    }
    foreach pattern $ends {
      if {($pattern eq "port" && [string first / $end] < 0) || [string match $pattern $end]} {
        return $name
      }
    }
  }
  return other
}

set limit $::env(TIMING_SLACK_LIMIT)
foreach {name starts ends} $classes {
  set worst($name) {}
  set count($name) 0
  set example($name) {}
}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set class [class_of $start $end]
  set slack [get_property $path slack]
  incr count($class)
  if {$worst($class) eq {}} {
    set worst($class) $slack
    set example($class) "$start -> $end, [expr {[llength [get_property $path points]] / 2}] stages"
  }
}

puts [format "%s: endpoints with setup slack under %s ps, by class" $::env(TIMING_STAGE) $limit]
foreach {name starts ends} $classes {
  if {$count($name) == 0} {
    puts [format "class %-6s none" $name]
  } else {
    puts [format "class %-6s worst %7.1f ps, %5d endpoints, %s" $name $worst($name) $count($name) $example($name)]
  }
}
