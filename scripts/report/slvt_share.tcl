source [file join [file dirname [info script]] common.tcl]

set limit [setting SLVT_LIMIT 32]
set partition [open_block [input_file PARTITION_ODB]]
set top [open_block [input_file TOP_ODB]]

# Standard cells and those of them on SLVT masters; fill, decap, taps and macros are left out
proc count_cells {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_kind $master] ne "cell"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    report_abort "[$block getName]: no standard cells"
  }
  return [list $cells $slvt]
}

proc report_share {name cells slvt limit} {
  set percent [expr {100.0 * $slvt / $cells}]
  report_item [expr {$percent <= $limit}] [format "SLVT %s: %d of %d standard cells, %.1f%%, limit %g%%" \
    $name $slvt $cells $percent $limit]
}

# LEVELS
set copies 0
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq [$partition getName]} {
    incr copies
  }
}
if {$copies == 0} {
  report_abort "[$top getName] holds no instance of [$partition getName]"
}
lassign [count_cells $partition] partition_cells partition_slvt
lassign [count_cells $top] top_cells top_slvt
report_share "[$partition getName] ([file tail $::env(PARTITION_ODB)])" $partition_cells $partition_slvt $limit
report_share "[$top getName] ([file tail $::env(TOP_ODB)])" $top_cells $top_slvt $limit

# WHOLE CORE
report_share "core ($copies x [$partition getName] + [$top getName])" \
  [expr {$copies * $partition_cells + $top_cells}] [expr {$copies * $partition_slvt + $top_slvt}] $limit

report_end "SLVT SHARE"
