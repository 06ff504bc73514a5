# Usage: openroad -exit scripts/check_placed.tcl with PLACED_ODB set to a placed database.
# Fails on an illegal or overlapping macro, an illegal cell placement or a supply net in pieces.

set failures 0

proc item {name ok detail} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

if {![info exists ::env(PLACED_ODB)] || ![file readable $::env(PLACED_ODB)]} {
  puts "FAIL database: PLACED_ODB is not set or not readable"
  exit 2
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    lappend problems "[$macro getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$macro getName] leaves the core"
  }
  foreach other $macros {
    if {$other == $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "[$macro getName] overlaps [$other getName]"
    }
  }
}
item "macros" [expr {[llength $macros] > 0 && [llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] placed inside the core, none overlapping"}]

# CELLS
set legal [expr {![catch {check_placement} message]}]
item "placement" $legal [expr {$legal ? "check_placement is clean" : $message}]

# SUPPLIES
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net} message]}]
  item "supply $net" $connected [expr {$connected ? "one connected grid" : $message}]
}

if {$failures} {
  puts "PLACED CHECK FAIL: $failures items"
  exit 1
}
puts "PLACED CHECK PASS"
