# ECO on the routed partition, between the flow's fill and its final report: threshold-voltage
# swaps on the paths that miss setup with extracted parasitics. An LVT cell and its SLVT twin have
# the same footprint and pins, so the routing stays as it is and only the GDS is written again.
# This session only chooses the swaps and writes them to 6_eco_swaps.txt. A database written from
# the session that had extracted it held short M2 segments in its DEF that the GDS writer dropped
# (four shapes missing in LVS), so partition_eco_apply.tcl makes the swaps on a fresh read.
source $::env(PLATFORM_TCL)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set upper [string toupper $corner]
  foreach library $::env(${upper}_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The same extraction as the final report's, read once for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco.spef
}

proc slacks {} {
  return [format "setup %.1f ps (TNS %.1f), hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
puts "ECO before: [slacks]"

# VT SWAPS
# Each combinational LVT cell on a path that misses the margin becomes its SLVT twin, one round of
# paths at a time, until none is left. Flops, clock gates and clock buffers keep theirs. The
# resizer's own VT swap crashed on a design timed from SPEF, so the swaps are made here.
set margin $::env(PARTITION_ECO_SETUP_MARGIN)
set swapped {}

# The cells on the worst path to each endpoint within the margin, read from the timer's report;
# the timer's path objects went stale under this session's corners.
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

for {set round 0} {$round < 10} {incr round} {
  lassign [path_cells $margin] ends outputs
  if {$ends == 0} {
    break
  }
  set changed 0
  foreach name $outputs {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
      continue
    }
    set lib_cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
    if {$lib_cell eq "" || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $base]} {
      continue
    }
    replace_cell $cell $lib_cell
    lappend swapped "[get_full_name $cell] $master ${base}_ASAP7_75t_SL"
    incr changed
  }
  puts "ECO round $round: $ends endpoints under the margin, $changed cells swapped, [slacks]"
  if {$changed == 0} {
    break
  }
}
# SLEW
# A net whose slew sign-off takes over the kit's limit gets an SLVT driver, which has the same
# footprint and drives harder.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

set violators [slew_violators]
puts "ECO slew: [llength $violators] pins over the limit before"
foreach name $violators {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $base]} {
      puts "ECO slew: [get_full_name $driver] ($master) drives $name and is left as it is"
      continue
    }
    set lib_cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
    if {$lib_cell eq ""} {
      continue
    }
    replace_cell $cell $lib_cell
    lappend swapped "[get_full_name $cell] $master ${base}_ASAP7_75t_SL"
  }
}
puts "ECO slew: [llength [slew_violators]] pins over the limit after"

foreach line $swapped {
  puts "ECO swap: $line"
}
if {[sta::worst_slack_cmd min] < 0} {
  utl::error FLW 971 "The ECO left hold at [slacks]."
}
puts "ECO after: [slacks], [llength $swapped] cells swapped"

set file [open $::env(OBJECTS_DIR)/6_eco_swaps.txt w]
foreach line $swapped {
  puts $file $line
}
close $file
