# Two copies of the core on the problem chain, u_core0's stream_out_* wired to u_core1's
# stream_in_*, timed from the hand-off views of one corner with the hand-off constraints of func
set design $::env(CHAIN_DESIGN)
set corner $::env(CHAIN_CORNER)
set view $::env(CHAIN_LIB)
set sdc $::env(CHAIN_SDC)
set pins $::env(CHAIN_PINS)
set pitch $::env(CHAIN_PITCH)
set layer $::env(CHAIN_LAYER)
set work $::env(CHAIN_WORK)
set supplies $::env(CHAIN_SUPPLIES)
set clock $::env(CHAIN_CLOCK)
set rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
foreach file [list $view $sdc $pins $rc_file] {
  if {![file readable $file]} {
    puts "HANDOFF CHAIN FAIL: cannot read $file"
    exit 1
  }
}
file mkdir $work
source [file join [file dirname [info script]] handoff_cell.tcl]

# The slow corner judges setup and the fast corner hold
set judged [dict get {slow setup fast hold typ none} $corner]

# PIN POSITIONS
# The centre of every stream pin, from the pin table
set file [open $pins]
set text [read $file]
close $file
set positions {}
foreach line [split $text \n] {
  if {[regexp {^(stream_(?:in|out)_\w+(?:\[\d+\])?)\s+(?:in|out)\s+\d+\s+(\w+)\s+\w+\s+([-0-9.]+)\s+([-0-9.]+)\s*$} $line -> name side x y]} {
    dict set positions $name [list $side $x $y]
  }
}

# NETLIST
# Both copies share every input but the stream. u_core1 drives the outputs, and u_core0's
# other outputs are left open.
read_kit_libraries $corner
read_liberty $view
set ports [cell_ports $design $supplies]
set stream_outputs {}
set file [open [file join $work ${design}_chain.v] w]
puts $file "module ${design}_chain ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction width
  puts $file [declaration [expr {$direction eq "output" ? "output" : "input"}] $name $width]
  if {[string match stream_out_* $name]} {
    regsub {^stream_out_} $name stream_link_ link
    puts $file [declaration wire $link $width]
    lappend stream_outputs [list $name $width]
  }
}
foreach copy {0 1} {
  set connections {}
  foreach port $ports {
    lassign $port name direction width
    if {$copy == 0 && [string match stream_out_* $name]} {
      regsub {^stream_out_} $name stream_link_ net
    } elseif {$copy == 1 && [string match stream_in_* $name]} {
      regsub {^stream_in_} $name stream_link_ net
    } elseif {$copy == 0 && $direction eq "output"} {
      set net ""
    } else {
      set net $name
    }
    lappend connections ".$name\($net\)"
  }
  puts $file "  $design u_core$copy ([join $connections {, }]);"
}
puts $file "endmodule"
close $file
read_verilog [file join $work ${design}_chain.v]
link_design ${design}_chain
if {[llength $stream_outputs] == 0} {
  puts "HANDOFF CHAIN FAIL: $design has no stream_out_* port"
  exit 1
}

# CONSTRAINTS
read_sdc $sdc

# COPY-TO-COPY WIRES
# u_core1 sits one pitch east of u_core0 in the same orientation. Each link runs from its
# stream_out pin across the gap to the stream_in pin of the same bit, straight and then along the
# edge, on one layer with the kit's resistance and capacitance per um.
set file [open $rc_file]
set rc_text [read $file]
close $file
if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $rc_text -> resistance capacitance]} {
  puts "HANDOFF CHAIN FAIL: no resistance and capacitance of $layer in [file tail $rc_file]"
  exit 1
}

set spef [file join $work ${design}_chain.spef]
set file [open $spef w]
puts $file "*SPEF \"IEEE 1481-1998\""
puts $file "*DESIGN \"${design}_chain\""
puts $file "*DATE \"\""
puts $file "*VENDOR \"\""
puts $file "*PROGRAM \"handoff_chain.tcl\""
puts $file "*VERSION \"\""
puts $file "*DESIGN_FLOW \"\""
puts $file "*DIVIDER /"
puts $file "*DELIMITER :"
puts $file "*BUS_DELIMITER \[ \]"
puts $file "*T_UNIT 1 PS"
puts $file "*C_UNIT 1 FF"
puts $file "*R_UNIT 1 KOHM"
puts $file "*L_UNIT 1 HENRY"
puts $file ""
set lengths {}
set missing {}
foreach output $stream_outputs {
  lassign $output name width
  regsub {^stream_out_} $name stream_in_ input
  regsub {^stream_out_} $name stream_link_ link
  set bits [expr {$width == 0 ? [list ""] : [lmap bit [lsearch -all [lrepeat $width x] x] {format {[%d]} $bit}]}]
  foreach bit $bits {
    if {![dict exists $positions $name$bit] || ![dict exists $positions $input$bit]} {
      lappend missing $name$bit
      continue
    }
    lassign [dict get $positions $name$bit] out_side out_x out_y
    lassign [dict get $positions $input$bit] in_side in_x in_y
    if {$out_side ne "east" || $in_side ne "west"} {
      puts "HANDOFF CHAIN FAIL: $name$bit is on the $out_side edge and $input$bit on the $in_side edge"
      exit 1
    }
    set length [expr {$pitch + $in_x - $out_x + abs($out_y - $in_y)}]
    lappend lengths $length
    set half [expr {$length * $capacitance / 2}]
    set from "u_core0:$name$bit"
    set to "u_core1:$input$bit"
    puts $file "*D_NET $link$bit [format %.4f [expr {2 * $half}]]"
    puts $file "*CONN"
    puts $file "*I $from O"
    puts $file "*I $to I"
    puts $file "*CAP"
    puts $file "1 $from [format %.4f $half]"
    puts $file "2 $to [format %.4f $half]"
    puts $file "*RES"
    puts $file "1 $from $to [format %.5f [expr {$length * $resistance}]]"
    puts $file "*END"
    puts $file ""
  }
}
close $file
if {[llength $missing]} {
  puts "HANDOFF CHAIN FAIL: [llength $missing] stream pins are not in [file tail $pins], among them [lrange $missing 0 4]"
  exit 1
}

# A link that the SPEF does not reach would be timed as a bare pin load
sta::redirect_string_begin
read_spef $spef
set report [sta::redirect_string_end]
if {[regexp -line {^Warning.*$} $report warning]} {
  puts "HANDOFF CHAIN FAIL: reading [file tail $spef]: $warning"
  exit 1
}
set links [get_nets stream_link_*]

# SLACK
# The stream runs on clk alone. The views also hold arcs against scan_clk, since the clock muxes
# are inside the cell where case analysis cannot reach them, so only paths that clk launches and
# captures are judged.
set stream_clock [get_clocks -quiet $clock]
if {[llength $stream_clock] != 1} {
  puts "HANDOFF CHAIN FAIL: [file tail $sdc] defines no clock $clock"
  exit 1
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "Hand-off chain %s: two copies of %s at a pitch of %s um, %d links of %.1f to %.1f um on %s, %s" \
  $corner $design $pitch [llength $lengths] $shortest $longest $layer [file tail $view]]
set failures 0
foreach {check side} {setup max hold min} {
  set worst ""
  foreach end [find_timing_paths -through $links -path_delay $side -group_path_count 10000 -endpoint_path_count 8] {
    if {[get_property $end startpoint_clock] ne $stream_clock || [get_property $end endpoint_clock] ne $stream_clock} {
      continue
    }
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    puts "HANDOFF CHAIN FAIL: no copy-to-copy $check path on $clock"
    exit 1
  }
  set slack [get_property $worst slack]
  set line [format "copy-to-copy %s slack %.1f ps at %s" $check $slack [get_full_name [get_property $worst endpoint]]]
  if {$check eq $judged} {
    puts "[expr {$slack >= 0 ? {PASS} : {FAIL}}] $line, judged at the $corner corner"
    if {$slack < 0} {
      incr failures
    }
  } else {
    puts "note: $line, judged at the [dict get {setup slow hold fast} $check] corner"
  }
  sta::report_path_end $worst
}
if {$failures} {
  puts "HANDOFF CHAIN FAIL: $design copy to copy at $corner"
  exit 1
}
puts "HANDOFF CHAIN PASS: $design copy to copy at $corner"
