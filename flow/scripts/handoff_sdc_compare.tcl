# The generated constraints of one mode and corner must time every port as the source did
set generated_sdc $::env(VIEW_SDC)
set slack_table $::env(VIEW_SLACKS)
set tolerance [expr {[info exists ::env(VIEW_TOLERANCE)] ? $::env(VIEW_TOLERANCE) : 0.05}]
foreach file [list $generated_sdc $slack_table] {
  if {![file readable $file]} {
    error "Hand-off SDC compare: cannot read $file"
  }
}
source [file join [file dirname [info script]] handoff_load.tcl]

# Sign-off's procedures stay out of this session, so a call left in the file stops the read
if {[llength [info commands at_mean_arrival]]} {
  error "Hand-off SDC compare $mode $corner: at_mean_arrival is defined before the generated file is read"
}
set ::clock_tree_built 1
read_sdc $generated_sdc
set_propagated_clock [all_clocks]
read_parasitics
check_annotation

set expected {}
set file [open $slack_table]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  dict set expected [lindex $line 0] [lrange $line 1 2]
}
close $file
if {![dict exists $expected worst]} {
  error "Hand-off SDC compare $mode $corner: $slack_table has no worst slack row"
}

proc differs {want have} {
  global tolerance
  if {$want eq "INF" || $have eq "INF"} {
    return [expr {$want ne $have}]
  }
  return [expr {abs($want - $have) > $tolerance}]
}

set rows [port_slacks]
lappend rows [list worst [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
set failures {}
set seen {}
foreach row $rows {
  lassign $row name max min
  dict set seen $name 1
  if {![dict exists $expected $name]} {
    lappend failures "$name is not in [file tail $slack_table]"
    continue
  }
  lassign [dict get $expected $name] want_max want_min
  if {[differs $want_max $max] || [differs $want_min $min]} {
    lappend failures "$name: setup $max ps against $want_max, hold $min ps against $want_min"
  }
}
foreach name [dict keys $expected] {
  if {![dict exists $seen $name]} {
    lappend failures "$name is not a port of the database"
  }
}

foreach failure [lrange $failures 0 19] {
  puts "Hand-off SDC compare $mode $corner: $failure"
}
if {[llength $failures]} {
  error "Hand-off SDC compare $mode $corner: [file tail $generated_sdc] differs from its source at [llength $failures] ports (tolerance $tolerance ps)"
}
puts [format "Hand-off SDC compare %s %s: %s times all %d ports as its source, within %s ps; setup %s ps, hold %s ps" \
  $mode $corner [file tail $generated_sdc] [expr {[llength $rows] - 1}] $tolerance {*}[lrange [lindex $rows end] 1 2]]
