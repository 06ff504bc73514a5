source [file join [file dirname [info script]] common.tcl]

set path [input_file SHIFT_IR_ODB]
set sdc [input_file SHIFT_IR_SDC]
# Shift activity comes from a VCD of the shift simulation. The anneal workload's activity can be
# given instead as the rates that sign-off's gate-level workload simulation wrote for this very
# netlist (IR_ACTIVITY_TCL), while a database is not yet routed and sign-off cannot extract it.
set activity_tcl [optional_setting IR_ACTIVITY_TCL]
set workload [expr {$activity_tcl eq "" ? "shift" : "anneal"}]
if {$activity_tcl eq ""} {
  set vcd [file normalize [input_file SHIFT_IR_VCD]]
  set scope [setting SHIFT_IR_SCOPE]
} else {
  set vcd ""
  set scope [file normalize [input_file IR_ACTIVITY_TCL]]
}
set limits [input_file SHIFT_IR_LIMITS]
set config [optional_setting SHIFT_IR_CONFIG]
set spef [optional_setting SHIFT_IR_SPEF]
set scale [setting SHIFT_IR_SCALE 1.25]
set annotated_floor [setting SHIFT_IR_ANNOTATED 95]
set partition_power [optional_setting SHIFT_IR_PARTITION_POWER]
set power_file [optional_setting SHIFT_IR_POWER_FILE]
set work [file join [setting REPORT_WORK build/report] shift_ir]
file mkdir $work

# LIMITS AND SOURCES
set command [list [setting PYTHON python3] [file join [file dirname [info script]] power_settings.py] $limits]
if {$config ne ""} {
  lappend command --config [input_file SHIFT_IR_CONFIG]
}
if {[catch {exec {*}$command} text]} {
  report_abort "cannot read the power settings: $text"
}
set macro_mw {}
set sources {}
foreach line [split $text \n] {
  switch -- [lindex $line 0] {
    limit { set limit [lindex $line 1] }
    corner { set corner [lindex $line 1] }
    macro { dict set macro_mw [lindex $line 1] [lindex $line 2] }
    source { dict lappend sources [lindex $line 1] [lrange $line 2 end] }
  }
}

# LIBRARIES, DESIGN AND CONSTRAINTS
# The limits name the power corner as the kit does; the supply is that corner's own
set liberty_corners {SS slow FF fast}
if {![dict exists $liberty_corners $corner]} {
  report_abort "power corner $corner is neither SS nor FF"
}
read_libraries [dict get $liberty_corners $corner] {*}[optional_setting REPORT_VIEWS]
set supplies {}
foreach lib [get_libs asap7sc7p5t_*] {
  set conditions [$lib default_operating_conditions]
  if {$conditions eq "NULL"} {
    report_abort "[get_name $lib] states no operating conditions"
  }
  dict set supplies [format %.3f [$conditions voltage]] [$conditions temperature]
}
if {[dict size $supplies] != 1} {
  report_abort "the $corner libraries disagree on the supply: $supplies"
}
lassign $supplies supply temperature

read_db $path
set block [ord::get_db_block]
set level [$block getName]
read_sdc $sdc

# The platform gives M8 and M9 no resistance; the top's final report takes them from the project
source [file join [file dirname [info script]] .. .. flow scripts top_final_rc.tcl]
if {$spef ne ""} {
  read_spef [input_file SHIFT_IR_SPEF]
  set parasitics "SPEF [file tail $spef]"
} else {
  source [setting FLOW_HOME]/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "$level ([file tail $path]), $corner at $supply V and $temperature C, [file tail $sdc], parasitics $parasitics"

# ACTIVITY
if {$activity_tcl eq ""} {
  # The window is the one that scripts/report/vcd_window.py cut and wrote into the header
  set source [open $vcd]
  set header ""
  while {[gets $source line] >= 0 && ![string match #* $line]} {
    append header $line\n
  }
  set first [string range $line 1 end]
  seek $source [expr {max(0, [file size $vcd] - 65536)}]
  set times [regexp -all -inline -line {^#(\d+)$} [read $source]]
  close $source
  if {![regexp {\$timescale\s+(\d+)\s*(\w+)\s+\$end} $header -> units unit]
      || ![dict exists {s 1e9 ms 1e6 us 1e3 ns 1 ps 1e-3 fs 1e-6} $unit]
      || ![string is entier -strict $first] || [llength $times] == 0} {
    report_abort "[file tail $vcd] is no VCD with a time scale and value changes"
  }
  set ns [expr {$units * [dict get {s 1e9 ms 1e6 us 1e3 ns 1 ps 1e-3 fs 1e-6} $unit]}]
  set last [lindex $times end]
  if {![regexp {\$comment\s+window from \d+ \w+, after the first (\d+) shift steps of (\S+) \w+} $header -> skipped step_time]} {
    report_abort "[file tail $vcd] was not cut to a window by vcd_window.py"
  }
  if {[file mtime $vcd] < [file mtime $path]} {
    report_abort "[file tail $vcd] is older than [file tail $path], so its netlist may differ"
  }
  puts [format "activity: %s, scope %s, %.1f to %.1f ns, %d shift steps of %g ns after the first %d, which fill the chains" \
    $vcd $scope [expr {$first * $ns}] [expr {$last * $ns}] [expr {round(($last - $first) / $step_time)}] \
    [expr {$step_time * $ns}] $skipped]

  read_vcd -scope $scope $vcd
  tee -variable annotation -quiet {report_activity_annotation}
  set counts {}
  foreach {-> origin count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
    dict set counts $origin $count
  }
  set pins [tcl::mathop::+ 0 {*}[dict values $counts]]
  set from_vcd [expr {[dict exists $counts vcd] ? [dict get $counts vcd] : 0}]
  if {$pins == 0} {
    report_abort "no pin counts in report_activity_annotation: $annotation"
  }
  set annotated [expr {100.0 * $from_vcd / $pins}]
  puts [format "activity annotated from the VCD on %d of %d pins, %.1f%% (%s)" $from_vcd $pins $annotated $counts]
  if {$annotated < $annotated_floor} {
    report_abort [format "only %.1f%% of the pins take their activity from the VCD under %s, at least %g%% needed" \
      $annotated $scope $annotated_floor]
  }
} else {
  if {[file mtime $activity_tcl] < [file mtime $path]} {
    report_abort "[file tail $activity_tcl] is older than [file tail $path], so its netlist may differ"
  }
  namespace eval ::so {}
  source $activity_tcl
  set pins 0
  set from_file 0
  foreach pin [get_pins -hierarchical *] {
    incr pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
      sta::set_power_pin_activity $pin {*}$::so::activity($name)
      incr from_file
    }
  }
  foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[info exists ::so::activity($name)]} {
      sta::set_power_input_port_activity $port {*}$::so::activity($name)
    }
  }
  if {$pins == 0} {
    report_abort "no pins in [file tail $path]"
  }
  set annotated [expr {100.0 * $from_file / $pins}]
  puts [format "activity: anneal workload rates from %s on %d of %d pins, %.1f%%" $activity_tcl $from_file $pins $annotated]
  if {$annotated < $annotated_floor} {
    report_abort [format "only %.1f%% of the pins take their activity from %s, at least %g%% needed" \
      $annotated [file tail $activity_tcl] $annotated_floor]
  }
}

# INSTANCE POWER
# Cells at their power in the window. Every SRAM takes the specification's fixed power in place of
# its Liberty figure, and a partition at the top takes what its own cells drew in the same VCD.
# Each instance keeps its target and its Liberty power.
set scene [sta::cmd_scene]
set power [dict create]
set figures [dict create cells {0 0 0 0} macros 0.0 liberty_macros 0.0 partitions 0.0]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  if {[dict exists $macro_mw $master]} {
    set watts [expr {[dict get $macro_mw $master] * 1e-3}]
    dict set power $inst [list $watts $total]
    dict set figures macros [expr {[dict get $figures macros] + $watts}]
    dict set figures liberty_macros [expr {[dict get $figures liberty_macros] + $total}]
  } elseif {[[$inst getMaster] isBlock]} {
    set file [file join $partition_power [$inst getName].power]
    if {$partition_power eq "" || ![file readable $file]} {
      report_abort "$master [$inst getName] has no fixed power in the limits and no power file $file"
    }
    set channel [open $file]
    set record [read $channel]
    close $channel
    if {[dict get $record vcd] ne $vcd || [file mtime $file] < [file mtime $vcd]} {
      report_abort "[file tail $file] is not from [file tail $vcd] as it stands"
    }
    set watts [expr {[dict get $record cells_w] + [dict get $record macros_w]}]
    dict set power $inst [list $watts $total]
    dict set figures partitions [expr {[dict get $figures partitions] + $watts}]
    puts [format "partition %s: %.3f mW of cells and %.3f mW of SRAMs, from %s with %.1f%% of its pins annotated" \
      [$inst getName] [expr {[dict get $record cells_w] * 1e3}] [expr {[dict get $record macros_w] * 1e3}] \
      [dict get $record scope] [dict get $record annotated_pct]]
  } else {
    dict set power $inst [list $total $total]
    dict set figures cells [lmap sum [dict get $figures cells] part [list $internal $switching $leakage $total] {
      expr {$sum + $part}
    }]
  }
}
lassign [dict get $figures cells] internal switching leakage cells
set total [expr {$cells + [dict get $figures macros] + [dict get $figures partitions]}]
puts [format "power at 1.0 x: %.3f mW of cells (internal %.3f, switching %.3f, leakage %.3f), %.3f mW of SRAMs at the fixed power (%.3f mW by Liberty), %.3f mW of partitions; %.3f mW in all" \
  [expr {$cells * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
  [expr {[dict get $figures macros] * 1e3}] [expr {[dict get $figures liberty_macros] * 1e3}] \
  [expr {[dict get $figures partitions] * 1e3}] [expr {$total * 1e3}]]
if {$cells <= 0} {
  report_abort "the cells draw no power in this window"
}

# A partition's power for the top's analysis
if {$power_file ne ""} {
  set channel [open $power_file.[pid] w]
  puts $channel [list instance [lindex [split $scope /] end] scope $scope vcd $vcd database [file normalize $path] \
    cells_w $cells macros_w [dict get $figures macros] annotated_pct [format %.1f $annotated]]
  close $channel
  file rename -force $power_file.[pid] $power_file
  puts "power of $scope written to $power_file"
  exit 0
}

# SOURCES
# The top is fed at the bumps' feed points of its sign-off configuration, on the top supply layer.
# A block is fed over its supply pins, as sign-off feeds it.
proc grid_layers {net} {
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getRoutingLevel] [$box getTechLayer]
      }
    }
  }
  return $layers
}

# A feed point takes the grid nodes within 0.1 um, or the nearest one
set source_size 0.1
set source_files {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    set layers [grid_layers $net]
  }
  if {[dict size $layers] == 0} {
    report_abort "$level has no $net_name grid"
  }
  foreach tech_layer [dict values $layers] {
    if {[$tech_layer getResistance] <= 0} {
      report_abort "[$tech_layer getName] of the $net_name grid has no resistance"
    }
  }
  set layer [[dict get $layers [tcl::mathfunc::max {*}[dict keys $layers]]] getName]
  if {$config ne ""} {
    if {![dict exists $sources $net_name]} {
      report_abort "[file tail $config] gives no sources.$net_name"
    }
    set points [dict get $sources $net_name]
    set file [file join $work $level.$net_name.vsrc]
    set channel [open $file w]
    foreach point $points {
      lassign $point point_layer x y
      if {$point_layer ne $layer} {
        report_abort "source $point of $net_name is not on $layer, the top layer of its grid"
      }
      puts $channel [join [list $x $y $source_size [expr {$net_name eq "VDD" ? $supply : 0.0}]] ,]
    }
    close $channel
    dict set source_files $net_name $file
    puts "$net_name: [llength $points] feed points on $layer from [file tail $config]"
  } else {
    set pins 0
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer} {
            incr pins
          }
        }
      }
    }
    if {$pins == 0} {
      report_abort "$net_name has no block pin on $layer, the top layer of its grid"
    }
    puts "$net_name: fed over $pins block pin shapes on $layer"
  }
}

# STATIC DROP
# analyze_power_grid adds a power given with set_pdnsim_inst_power to the instance's Liberty power
# (on this OpenROAD, an instance set to its own power draws twice its current). Each instance is
# therefore given the difference between its target and its Liberty power. The drop is linear in
# the currents, so the ratio of the two drops must equal the scale, which confirms that reading.
proc analyze {net_name factor} {
  global power scene supply work level source_files
  dict for {inst pair} $power {
    lassign $pair target liberty
    psm::set_inst_power $inst $scene [expr {$target * $factor - $liberty}]
  }
  set command [list analyze_power_grid -net $net_name -error_file [file join $work $level.$net_name.connectivity.rpt]]
  if {[dict exists $source_files $net_name]} {
    lappend command -vsrc [dict get $source_files $net_name]
  }
  set voltages [file join $work $level.$net_name.$factor.csv]
  lappend command -voltage_file $voltages
  set log [file join $work $level.$net_name.$factor.log]
  if {[catch {tee -file $log -quiet $command} error]} {
    report_abort "analyze_power_grid $net_name at $factor x stopped ($error), see $log"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {Worstcase IR drop\s*:\s*(\S+)\s*V} $text -> drop] || ![string is double -strict $drop] || $drop <= 0} {
    report_abort "no worst-case drop for $net_name at $factor x in $log"
  }
  return $drop
}

# The cell pin that sees the worst supply, from the instance voltages (rows of instance, pin,
# layer, x, y and voltage)
proc worst_pin {net_name factor} {
  global work level supply
  set channel [open [file join $work $level.$net_name.$factor.csv]]
  gets $channel
  set worst ""
  set worst_drop -1.0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst [format "%s/%s at (%.1f, %.1f) on %s" $inst $pin $x $y $layer]
    }
  }
  close $channel
  if {$worst eq ""} {
    report_abort "no instance voltages for $net_name"
  }
  return [format "%s, %.2f mV" $worst [expr {$worst_drop * 1e3}]]
}

# Drop at 1.25 times the shift power against the level's share of 3%, and at 1.0 times against
# its share of 2.4%, which is the limit's own figure
foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set scaled [analyze $net_name $scale]
  set nominal [analyze $net_name 1.0]
  if {abs($scaled / $nominal / $scale - 1.0) > 0.02} {
    report_abort [format "%s drop of %.3g V at %g x and %.3g V at 1.0 x are not in proportion to the power" \
      $net_name $scaled $scale $nominal]
  }
  set scaled_pct [expr {100.0 * $scaled / $supply}]
  set nominal_pct [expr {100.0 * $nominal / $supply}]
  set scaled_limit [expr {$limit * $scale}]
  report_item [expr {$scaled_pct <= $scaled_limit && $nominal_pct <= $limit}] [format \
    "%s IR %s %s: %.2f mV, %.3f%% of %g V at %g x %s power (%.3f mW), limit %.3f%%; %.2f mV, %.3f%% at 1.0 x, limit %g%%" \
    $workload $level $net_name [expr {$scaled * 1e3}] $scaled_pct $supply $scale $workload [expr {$total * $scale * 1e3}] $scaled_limit \
    [expr {$nominal * 1e3}] $nominal_pct $limit]
  puts "note: worst $net_name pin at $scale x: [worst_pin $net_name $scale]"
}

report_end "[string toupper $workload] IR"
