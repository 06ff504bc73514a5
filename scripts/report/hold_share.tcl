source [file join [file dirname [info script]] common.tcl]

set path [input_file REPORT_ODB]
set limit [setting HOLD_LIMIT 8]
read_libraries slow {*}[optional_setting REPORT_VIEWS]
read_db $path
set block [ord::get_db_block]

# HOLD CELLS
# Hold repair names its buffers hold*, and delay cells (HB*) serve hold alone. A cell named hold*
# counts only where Liberty calls it a buffer, so that no design register of that name is taken.
proc is_hold_cell {inst} {
  set name [[$inst getMaster] getName]
  if {[string match HB* $name]} {
    return 1
  }
  if {![string match hold* [$inst getName]]} {
    return 0
  }
  set cell [get_lib_cells -quiet */$name]
  return [expr {[llength $cell] > 0 && [get_property [lindex $cell 0] is_buffer]}]
}

# The pins that a hold cell drives, through any further hold cells
proc driven_pins {inst} {
  set pins {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold_cell [$iterm getInst]]} {
        lappend pins {*}[driven_pins [$iterm getInst]]
      } else {
        lappend pins [[$iterm getMTerm] getName]
      }
    }
    foreach bterm [[$output getNet] getBTerms] {
      lappend pins [$bterm getName]
    }
  }
  return $pins
}

set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set area [dict create func 0.0 shift 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[cell_kind $master] ne "cell"} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {![is_hold_cell $inst]} {
    continue
  }
  incr hold_cells
  set hold_area [expr {$hold_area + [master_area $master]}]

  # Scan inputs (SI) and scan ports are shift paths; every other pin is a functional one
  set serves {}
  foreach pin [lsort -unique [driven_pins $inst]] {
    dict set serves [expr {$pin eq "SI" || [string match scan_* $pin] ? "shift" : "func"}] 1
  }
  foreach mode [dict keys $serves] {
    dict set area $mode [expr {[dict get $area $mode] + [master_area $master]}]
  }
}
if {$cell_area == 0} {
  report_abort "[$block getName]: no standard cells in $path"
}

# SHARE
# One flow constraint file leaves scan_en and test_mode free, so hold is repaired once for func and
# shift together, and the database keeps no record of the mode that a buffer was added for. The
# total therefore stands for both modes; the split by driven pin is a guide only.
set percent [expr {100.0 * $hold_area / $cell_area}]
report_item [expr {$percent < $limit}] [format \
  "hold cells %s (%s), func and shift: %d cells, %.1f of %.1f um2 of standard cells, %.2f%%, limit under %g%%" \
  [$block getName] [file tail $path] $hold_cells $hold_area $cell_area $percent $limit]
if {$hold_cells == 0} {
  puts "note: no hold cells in this database; hold is repaired after the clock tree is built"
}
puts "note: the database does not tell which mode a hold buffer was added for, so the total above is judged for func and for shift alike"
puts [format "note: by the pins they drive, %.2f%% lead to functional pins and %.2f%% to scan inputs (SI, scan ports); a cell leading to both counts in both" \
  [expr {100.0 * [dict get $area func] / $cell_area}] [expr {100.0 * [dict get $area shift] / $cell_area}]]

report_end "HOLD SHARE"
