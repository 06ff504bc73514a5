# One mode and one corner per session: the mean clock arrival differs at every corner, so each
# corner has its own copy of each mode's constraints
set design $::env(VIEW_DESIGN)
# The mode's constraint files in the order that sign-off reads them, as one list
set source_sdcs $::env(VIEW_SOURCE_SDC)
set target_sdc $::env(VIEW_SDC)
set slack_table $::env(VIEW_SLACKS)
if {[llength $source_sdcs] == 0} {
  error "Hand-off SDC: no source constraints"
}
foreach source_sdc $source_sdcs {
  if {![file readable $source_sdc]} {
    error "Hand-off SDC: cannot read $source_sdc"
  }
}
source [file join [file dirname [info script]] handoff_load.tcl]

# SOURCE CONSTRAINTS
# Read as sign-off reads them, with the tree built and clocks propagated
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach source_sdc $source_sdcs {
  read_sdc $source_sdc
}
set_propagated_clock [all_clocks]
read_parasitics
check_annotation

# RESOLVED ARRIVALS
# at_mean_arrival names the register nearest the mean arrival as the reference pin. A -max delay
# against it counts from that pin's late arrival and a -min delay from its early arrival.
proc resolve {clock} {
  global mode corner
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "Hand-off SDC $mode $corner: at_mean_arrival $clock names no register, so the database has no built tree on $clock"
  }
  set pin [lindex $words [expr {$index + 1}]]
  set clocks [lmap found [get_property $pin clocks] {get_name $found}]
  if {$clocks ne [list $clock]} {
    error "Hand-off SDC $mode $corner: reference pin [get_full_name $pin] is clocked by {$clocks}, not by $clock alone"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[string match -nocase *inf* "$late $early"] || abs($late) > 1e20 || abs($early) > 1e20} {
    error "Hand-off SDC $mode $corner: no edge of $clock reaches [get_full_name $pin]"
  }
  return [dict create clock $clock pin [get_full_name $pin] late $late early $early \
    mean [mean_clock_arrival $clock]]
}

# SOURCE TEXT
# Whole commands, comment lines and blank lines, in order
proc read_commands {text} {
  set entries {}
  set buffer ""
  foreach line [split $text \n] {
    if {$buffer eq ""} {
      if {[string trim $line] eq ""} {
        lappend entries [list blank ""]
        continue
      }
      if {[string index [string trimleft $line] 0] eq "#"} {
        lappend entries [list comment [string trimleft $line]]
        continue
      }
      set buffer $line
    } else {
      append buffer \n $line
    }
    if {[info complete $buffer\n]} {
      lappend entries [list command [string trim $buffer]]
      set buffer ""
    }
  }
  if {$buffer ne ""} {
    error "Hand-off SDC: unfinished command at the end of the source: $buffer"
  }
  return $entries
}

# Words at bracket and brace depth 0, as the command's own text
proc split_words {command} {
  set words {}
  set word ""
  set depth 0
  foreach char [split $command ""] {
    if {$char in {[ \{}} {
      incr depth
    } elseif {$char in {] \}}} {
      incr depth -1
    }
    if {$depth == 0 && [string is space $char]} {
      if {$word ne ""} {
        lappend words $word
        set word ""
      }
      continue
    }
    append word $char
  }
  if {$word ne ""} {
    lappend words $word
  }
  return $words
}

# A port delay whose clock came from at_mean_arrival, as delays against the clock's own edge.
# Without -max or -min the source sets both sides, which now differ, so it becomes two commands.
proc resolve_delay {words arrivals} {
  set command [lindex $words 0]
  set sides {}
  set kept {}
  set delay ""
  set reference ""
  foreach word [lrange $words 1 end] {
    if {[regexp {^\{\*\}\$(\w+)$} $word -> variable]} {
      if {![dict exists $arrivals $variable]} {
        error "Hand-off SDC: $variable in \"[join $words]\" does not come from at_mean_arrival"
      }
      set reference [dict get $arrivals $variable]
      lappend kept -clock [dict get $reference clock]
    } elseif {$word in {-max -min}} {
      lappend sides [string range $word 1 end]
    } elseif {$word in {-clock -reference_pin}} {
      error "Hand-off SDC: \"[join $words]\" names its own $word beside at_mean_arrival"
    } elseif {$delay eq "" && [string is double -strict $word]} {
      set delay $word
      lappend kept @delay
    } elseif {$delay eq "" && [regexp {^\$(\w+)$} $word -> name] && [uplevel #0 [list info exists $name]]
        && [string is double -strict [uplevel #0 [list set $name]]]} {
      set delay [uplevel #0 [list set $name]]
      lappend kept @delay
    } else {
      lappend kept $word
    }
  }
  if {$delay eq "" || $reference eq ""} {
    error "Hand-off SDC: cannot resolve \"[join $words]\""
  }
  if {[llength $sides] == 0} {
    set sides {max min}
  }

  set lines {}
  foreach side $sides {
    set arrival [dict get $reference [expr {$side eq "max" ? "late" : "early"}]]
    if {$command eq "set_input_delay"} {
      set value [expr {$delay + $arrival}]
    } else {
      set value [expr {$delay - $arrival}]
    }
    set line [list $command]
    foreach word $kept {
      if {$word eq "@delay"} {
        lappend line -$side [format %.3f $value]
      } else {
        lappend line $word
      }
    }
    lappend lines [join $line]
  }
  return $lines
}

# Library cells that the core holds inside itself, such as its SRAMs, are inside the arcs of its
# Liberty view and absent from a timing of that view
proc inner_cells {command} {
  if {[regexp {\[get_lib_cells ([^\]]+)\]} $command -> pattern]} {
    return $pattern
  }
  return ""
}

proc guard_open {pattern} {
  return [list \
    "# In a timing of the core as one Liberty cell, $pattern is inside the core's arcs" \
    "if \{\[llength \[get_lib_cells -quiet $pattern\]\]\} \{"]
}

proc rewrite {entries arrivals_name output_name} {
  upvar $arrivals_name arrivals
  upvar $output_name output
  global mode corner
  set guard ""
  foreach entry $entries {
    lassign $entry kind text
    set pattern [expr {$kind eq "command" ? [inner_cells $text] : ""}]
    if {$guard ne "" && $pattern ne $guard} {
      lappend output "\}"
      set guard ""
    }
    if {$kind eq "blank"} {
      if {[llength $output] && [lindex $output end] ne ""} {
        lappend output ""
      }
      continue
    }
    if {$kind eq "comment"} {
      lappend output $text
      continue
    }

    # Sign-off's procedures are not needed once the arrivals are numbers
    if {[regexp {^source\s+\S*/signoff/sdc\.tcl$} $text]} {
      continue
    }
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> variable clock]} {
      set reference [resolve $clock]
      dict set arrivals $variable $reference
      lappend output [format "# Mean arrival of %s at the %s registers at the %s corner: %.1f ps" \
        $clock $::design $corner [dict get $reference mean]] \
        [format "# Reference register %s: early %.1f ps, late %.1f ps" \
        [dict get $reference pin] [dict get $reference early] [dict get $reference late]]
      continue
    }
    if {[regexp {^if\s+\{\[info exists ::env\(SIGNOFF_MODE\)\]\}} $text]} {
      set words [split_words $text]
      if {[llength $words] == 3 || ([llength $words] == 5 && [lindex $words 3] eq "else")} {
        set body [string trim [string range [lindex $words 2] 1 end-1] \n]
      } else {
        error "Hand-off SDC: cannot resolve \"[lindex [split $text \n] 0]\""
      }
      set lines {}
      foreach line [split $body \n] {
        regsub {^    } $line "" line
        lappend lines $line
      }
      rewrite [read_commands [join $lines \n]] arrivals output
      continue
    }
    # A setting that depends on the mode only is written as its value in sign-off's reading
    if {[regexp {^set\s+(\w+)\s+\[expr\s+\{[^\[\]]*\[info exists ::env\(SIGNOFF_MODE\)\][^\[\]]*\}\]$} $text -> variable]} {
      lappend output "set $variable [uplevel #0 $text]"
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|::env|clock_arrival|\minfo\M|^if\M} $text]} {
      error "Hand-off SDC: cannot resolve \"[lindex [split $text \n] 0]\""
    }

    set words [split_words $text]
    if {[lsearch -regexp $words {^\{\*\}\$}] >= 0} {
      if {[lindex $words 0] ni {set_input_delay set_output_delay}} {
        error "Hand-off SDC: cannot resolve \"$text\""
      }
      set lines [resolve_delay $words $arrivals]
    } else {
      set lines [list $text]
    }
    if {$pattern ne "" && $guard eq ""} {
      lappend output {*}[guard_open $pattern]
      set guard $pattern
    }
    foreach line $lines {
      lappend output [expr {$guard ne "" ? "    $line" : $line}]
    }
  }
  if {$guard ne ""} {
    lappend output "\}"
  }
}

set arrivals {}
set body {}
foreach source_sdc $source_sdcs {
  set file [open $source_sdc]
  set source_text [read $file]
  close $file
  if {[llength $source_sdcs] > 1} {
    while {[llength $body] && [lindex $body end] eq ""} {
      set body [lrange $body 0 end-1]
    }
    if {[llength $body]} {
      lappend body ""
    }
    lappend body "# From $source_sdc"
  }
  rewrite [read_commands $source_text] arrivals body
}
if {[dict size $arrivals] == 0} {
  puts "Hand-off SDC $mode $corner: note: [join $source_sdcs {, }] call at_mean_arrival nowhere"
}
while {[lindex $body end] eq ""} {
  set body [lrange $body 0 end-1]
}

# PROPAGATED CLOCKS
# The delays above count from the clock's edge at the core's clock port, and the view's arcs
# hold the core's own clock latency. OpenSTA counts that latency only on a propagated clock: on
# an ideal one it takes the view's clock tree delay off every arc and the delays above then
# count the latency twice. The chip's own tree propagates in any case.
lappend body "" "# PROPAGATED CLOCKS" \
  "# The delays count from the clock's edge at the core's clock port, and the core's own clock" \
  "# latency is inside the Liberty view's arcs, which count it only on a propagated clock." \
  "set_propagated_clock \[all_clocks\]"

# GENERATED FILE
set header [list \
  "# Generated by flow/scripts/handoff_sdc.tcl from [join $source_sdcs { and }], mode $mode, on [file tail $::env(VIEW_ODB)]" \
  "# and [file tail $::env(VIEW_SPEF)] of $design at the $corner corner. Do not edit: make handoff-sdc writes it again." \
  "#" \
  "# The source counts each port budget from the mean clock arrival at the core's registers, which" \
  "# sign-off's at_mean_arrival finds on the layout as a reference register. Here that arrival is a" \
  "# number: an input delay adds it and an output delay subtracts it, against the clock's edge at the" \
  "# core's clock port. Timed as one Liberty cell, the core has that port as its clock pin and its" \
  "# internal latency inside the arcs, so these delays time the paths that the budgets timed on the" \
  "# layout. A reference pin names a register that the cell does not have, and a virtual clock with" \
  "# that latency would need its own uncertainty and every exception written for it again. A -max" \
  "# delay counts from the reference register's late arrival and a -min delay from its early one," \
  "# as sign-off times the reference pin. The clocks propagate, as sign-off's do. The branches" \
  "# that only the flow reads, with the test pins free, are left out." \
  ""]
set file [open $target_sdc w]
puts $file [join [concat $header $body] \n]
close $file

# SLACK TABLE
# The ports' slack under the source constraints, which handoff_sdc_compare.tcl holds the
# generated file to
set file [open $slack_table w]
puts $file "# port slack_max slack_min, $mode at $corner, [join [lmap source_sdc $source_sdcs {file tail $source_sdc}] { and }] as sign-off reads them"
foreach row [port_slacks] {
  puts $file [join $row]
}
puts $file "worst [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $file

dict for {variable reference} $arrivals {
  puts [format "Hand-off SDC %s %s: %s from %s, early %.1f ps, late %.1f ps, mean %.1f ps" $mode $corner \
    $variable [dict get $reference pin] [dict get $reference early] [dict get $reference late] [dict get $reference mean]]
}
puts "Hand-off SDC $mode $corner: [file tail $target_sdc] written from [join [lmap source_sdc $source_sdcs {file tail $source_sdc}] { and }]"
