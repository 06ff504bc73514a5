# Setup ECO on a speed grade's routed top, between the flow's fill and its final report. The cells
# on the paths that miss setup with extracted parasitics take their SLVT twin, which has the same
# footprint and pins, so no wire changes. This session writes the swaps to 6_eco_swaps.txt, and
# partition_eco_apply.tcl makes them on a fresh read (the reason is given there). The flow's own
# ECO of the routed top (top_eco.tcl) would route the whole die again for any change; the grade
# takes this one only, and fails if slew or hold is left short.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] top_final_rc.tcl]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco.spef
}

proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  return [regexp -all {\(VIOLATED\)} $text]
}

proc state {} {
  return [format "setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [slew_violations]]
}
puts "ECO before: [state]"

# The cells on the worst path to each endpoint within the margin
proc path_cells {margin} {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin \
    -format full
  set text [sta::redirect_string_end]
  set cells {}
  set ends 0
  foreach line [split $text "\n"] {
    if {[regexp {^Endpoint:} $line]} {
      incr ends
    }
    if {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+(\S+)/\w+\s+\((\S+)\)$} $line -> cell master]} {
      lappend cells $cell
    }
  }
  return [list $ends [lsort -unique $cells]]
}

# VT SWAPS
# LVT and RVT logic cells only. Flops, clock gates and the hold delay cells keep theirs, so no
# hold path loses the delay that repair gave it.
set margin $::env(TOP_ECO_SETUP_MARGIN)
set swapped {}
for {set round 0} {$round < 10} {incr round} {
  lassign [path_cells $margin] ends names
  if {$ends == 0} {
    break
  }
  set changed 0
  foreach name $names {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|HB)} $base]} {
      continue
    }
    set lib_cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
    if {$lib_cell eq ""} {
      continue
    }
    replace_cell $cell $lib_cell
    lappend swapped "[get_full_name $cell] $master ${base}_ASAP7_75t_SL"
    incr changed
  }
  puts "ECO round $round: $ends endpoints under the margin, $changed cells swapped, [state]"
  if {$changed == 0} {
    break
  }
}

# HOLD SWAPS
# The data cells on the worst hold path to each endpoint under the margin, flops and clock gates
# left out, take their next slower twin one at a time, from the endpoint back, until the endpoint
# reaches the hold margin. A swap stays only if the endpoint's hold slack rises and the worst
# setup slack stays at or above the setup margin (or where it was, if that is lower).
set slower {SL L L R}
proc hold_paths {margin} {
  sta::redirect_string_begin
  report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max $margin \
    -format full
  set text [sta::redirect_string_end]
  set paths {}
  set data 0
  set number {-?[0-9.]+}
  foreach line [split $text "\n"] {
    # The data path runs from the Endpoint line to the data arrival time
    if {[regexp {^Endpoint:} $line]} {
      set cells {}
      set data 1
    } elseif {$data && [regexp {data arrival time} $line]} {
      set data 0
      lappend paths [list $end $cells]
    } elseif {$data && [regexp "^\\s*$number\\s+$number\\s+\[v^\]\\s+((\\S+)/\\w+)\\s+\\(\\S+\\)\$" \
        $line -> end cell]} {
      lappend cells $cell
    } elseif {$data} {
      regexp "^\\s*$number\\s+$number\\s+\[v^\]\\s+(\\S+)\\s+\\(out\\)\$" $line -> end
    }
  }
  return $paths
}
set hold_margin $::env(TOP_ECO_HOLD_MARGIN)
set before_hold [sta::worst_slack_cmd min]
set setup_floor [expr {min($margin * 1e-12, [sta::worst_slack_cmd max])}]
foreach path [hold_paths $hold_margin] {
  lassign $path end names
  set end_pin [get_pins -quiet $end]
  if {$end_pin eq ""} {
    set end_pin [get_ports -quiet $end]
  }
  if {$end_pin eq ""} {
    utl::error FLW 982 "The hold ECO found no pin or port $end."
  }
  foreach name [lreverse $names] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]
        || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $base]} {
      continue
    }
    set lib_cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_[dict get $slower $vt]] 0]
    if {$lib_cell eq ""} {
      continue
    }
    set old_slack [get_property $end_pin slack_min]
    set old_cell [lindex [get_lib_cells */$master] 0]
    replace_cell $cell $lib_cell
    if {[get_property $end_pin slack_min] <= $old_slack
        || [sta::worst_slack_cmd max] < $setup_floor} {
      replace_cell $cell $old_cell
      continue
    }
    lappend swapped "$name $master [get_property $lib_cell name]"
    puts "ECO hold swap on $end: $name to [get_property $lib_cell name], [state]"
    if {[get_property $end_pin slack_min] >= $hold_margin} {
      break
    }
  }
}
puts [format "ECO hold: %.1f ps before, %s" [sta::time_sta_ui $before_hold] [state]]

foreach line $swapped {
  puts "ECO swap: $line"
}
puts "ECO after: [state], [llength $swapped] cells swapped"
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 || [slew_violations] > 0} {
  utl::error FLW 981 "The setup ECO left [state]."
}

set file [open $::env(OBJECTS_DIR)/6_eco_swaps.txt w]
foreach line $swapped {
  puts $file $line
}
close $file
