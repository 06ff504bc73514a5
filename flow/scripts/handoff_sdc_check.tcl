# The hand-off constraints of one mode, read against the core's Liberty view of their corner as a
# chip session reads them. Fails on any warning while reading, an error, or a port left
# unconstrained.
set design $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set view $::env(CHECK_LIB)
set sdc $::env(CHECK_SDC)
set work $::env(CHECK_WORK)
set supplies $::env(CHECK_SUPPLIES)
set slack_table $::env(CHECK_SLACKS)
# The largest difference in ps allowed between a port's slack against the view and on the layout
set agreement $::env(CHECK_AGREEMENT)
if {![string is double -strict $agreement] || $agreement <= 0} {
  puts "HANDOFF SDC CHECK FAIL: CHECK_AGREEMENT is not a positive number of ps: $agreement"
  exit 1
}
# Ports whose constraint the view cannot hold, compared for being timed only
set loose [expr {[info exists ::env(CHECK_AGREEMENT_EXCEPT)] ? $::env(CHECK_AGREEMENT_EXCEPT) : ""}]
foreach file [list $view $sdc $slack_table] {
  if {![file readable $file]} {
    puts "HANDOFF SDC CHECK FAIL: cannot read $file"
    exit 1
  }
}
file mkdir $work
source [file join [file dirname [info script]] handoff_cell.tcl]

# LIBRARIES AND NETLIST
# The kit's cells and the core's view only: the SRAMs and partitions are inside its arcs
read_kit_libraries $corner
read_liberty $view
set ports [cell_ports $design $supplies]
set netlist [file join $work ${design}_cell.v]
set file [open $netlist w]
puts $file "module ${design}_cell ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction width
  puts $file [declaration [expr {$direction eq "output" ? "output" : "input"}] $name $width]
}
puts $file "  $design u_core ([join [lmap port $ports {format .%s(%s) [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $netlist
link_design ${design}_cell

# CONSTRAINTS
set problems {}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set report [sta::redirect_string_end]
foreach line [split $report \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend problems "reading [file tail $sdc]: $line"
  }
}
if {$failed} {
  lappend problems "reading [file tail $sdc] stopped: $message"
} else {
  # UNCONSTRAINED PORTS
  # An input needs an input delay, or a case value, or a timed path from it; an output needs an
  # output delay. The cell's own input pins are endpoints of its checks, and a pin with a check
  # against a clock that the mode leaves out reads as unconstrained, so only the ports count.
  set inner_endpoints 0
  sta::redirect_string_begin
  check_setup -verbose -no_input_delay -unconstrained_endpoints
  set report [sta::redirect_string_end]
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Warning: There (is|are) \d+ (input ports? missing set_input_delay|unconstrained endpoints?)} $line -> verb section]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[string match input* $section]} {
      set port [get_ports -quiet $name]
      if {[llength $port] == 1 && ([sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"
          || ![string match -nocase *inf* [get_property $port slack_max]])} {
        continue
      }
      lappend problems "input $name has no input delay, no case value and no timed path"
    } elseif {[string match unconstrained* $section] && [string first / $name] >= 0} {
      incr inner_endpoints
    } elseif {[string match unconstrained* $section]} {
      lappend problems "output $name is an unconstrained endpoint"
    } else {
      lappend problems "check_setup: $name"
    }
  }
}

# PORTS TIMED ON THE LAYOUT
# Every port that the constraints time on the layout, as the slack table of this mode and corner
# records, must be timed against the view too
if {!$failed} {
  set file [open $slack_table]
  set rows [split [read $file] \n]
  close $file
  # A clock port's slack on the layout is that of the core's inner paths, which the view holds
  # inside its arcs, so clock ports are compared for being timed only, as are the ports of
  # CHECK_AGREEMENT_EXCEPT
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set compared 0
  set widest {0.0 "" ""}
  set spread {}
  foreach row $rows {
    lassign $row name layout_max layout_min
    if {$row eq "" || [string index $row 0] eq "#" || $name eq "worst" || $name in $supplies} {
      continue
    }
    if {$layout_max eq "INF" && $layout_min eq "INF"} {
      continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      lappend problems "port $name of the layout is not a port of the view"
      continue
    }
    incr compared
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
      continue
    }
    set view_max [get_property $port slack_max]
    set view_min [get_property $port slack_min]
    if {[string match -nocase *inf* $view_max] && [string match -nocase *inf* $view_min]} {
      lappend problems "port $name is timed on the layout (setup $layout_max ps, hold $layout_min ps) but not against the view"
    }
    if {$name in $clock_ports || $name in $loose} {
      continue
    }
    # The difference per direction and check: above zero the view reads more slack than the layout
    set direction [get_property $port direction]
    foreach check {setup hold} on_layout [list $layout_max $layout_min] on_view [list $view_max $view_min] {
      if {$on_layout eq "INF" || [string match -nocase *inf* $on_view]} {
        continue
      }
      set difference [expr {$on_view - $on_layout}]
      if {abs($difference) > $agreement} {
        lappend problems [format "port %s: %s slack %.1f ps against the view and %.1f ps on the layout, %.1f ps apart (at most %s)" \
          $name $check $on_view $on_layout [expr {abs($difference)}] $agreement]
      }
      if {abs($difference) > abs([lindex $widest 0])} {
        set widest [list $difference $name $check]
      }
      set key "$direction $check"
      if {![dict exists $spread $key]} {
        dict set spread $key [list $difference $name $difference $name 0]
      }
      lassign [dict get $spread $key] low low_name high high_name count
      if {$difference < $low} {
        set low $difference
        set low_name $name
      }
      if {$difference > $high} {
        set high $difference
        set high_name $name
      }
      dict set spread $key [list $low $low_name $high $high_name [incr count]]
    }
  }
  if {$compared == 0} {
    lappend problems "[file tail $slack_table] holds no timed port"
  }
}

foreach problem [lrange $problems 0 29] {
  puts "Hand-off SDC check $mode $corner: $problem"
}
if {[llength $problems] > 30} {
  puts "Hand-off SDC check $mode $corner: and [expr {[llength $problems] - 30}] more problems"
}
if {[llength $problems]} {
  puts "HANDOFF SDC CHECK FAIL: [file tail $sdc] against [file tail $view], [llength $problems] problems"
  exit 1
}
puts [format "Hand-off SDC check %s %s: %d ports of %s, setup %.1f ps, hold %.1f ps as one Liberty cell" $mode $corner \
  [llength [get_ports *]] [file tail $view] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts [format "note: the largest difference of a port slack against the view from that on the layout is %+.1f ps (%s %s)" {*}$widest]
dict for {key range} $spread {
  lassign $range low low_name high high_name count
  puts [format "Hand-off SDC check %s %s: view minus layout, %s %s slack of %d ports: %+.1f ps (%s) to %+.1f ps (%s)" \
    $mode $corner {*}$key $count $low $low_name $high $high_name]
}
puts "note: $inner_endpoints of the cell's own input pins read as unconstrained endpoints, for checks against a clock that the mode leaves out, behind an exception or from an unclocked input; the ports are judged above"
puts "HANDOFF SDC CHECK PASS: [file tail $sdc] reads against [file tail $view] with no warning and no unconstrained port"
