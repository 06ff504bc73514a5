# Release 1.1 ECO, a local round: the nets that the round's list names lose their wires and get
# guides from a new global route, and every other net, patch and freed nets included, is held at
# its wiring from the stage before. A round can then change only the places that it mends.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUND_FROM) 6_eco_start.sdc
source [file join [file dirname [info script]] top_route_layers.tcl]
source [file join [file dirname [info script]] eco_held.tcl]
set block [ord::get_db_block]
set round $::env(ECO_ROUND)

proc round_error {message} {
  utl::error FLW 964 "ECO round $::round: $message"
}

# NETS OF THE ROUND
set plain_nets [dict create]
foreach net [$block getNets] {
  dict set plain_nets [string map {\\ {}} [$net getName]] $net
}
set nets [dict create]
set file [open $::env(ECO_ROUND_NETS) r]
foreach line [split [read $file] \n] {
  set name [string trim [lindex [split $line #] 0]]
  if {$name eq ""} {
    continue
  }
  if {![dict exists $plain_nets $name]} {
    round_error "no net $name"
  }
  set net [dict get $plain_nets $name]
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    round_error "$name is not a routed signal net"
  }
  dict set nets [$net getName] $net
}
close $file
if {[dict size $nets] == 0} {
  round_error "no nets in $::env(ECO_ROUND_NETS)"
}

# GUIDES
# The global route reads no detailed wires, so it routes every net again, and only the round's
# guides are kept
global_route
foreach net [dict values $nets] {
  odb::dbWire_destroy [$net getWire]
}
set file [open $::env(RESULTS_DIR)/6_eco_${round}_nets.txt w]
puts $file [join [lsort [dict keys $nets]] \n]
close $file
eco_write_guides $nets $::env(RESULTS_DIR)/6_eco_${round}.guide
puts "ECO round $round: [dict size $nets] nets to route again"

write_db $::env(RESULTS_DIR)/6_eco_${round}_placed.odb
eco_write_held_def $block $nets $::env(RESULTS_DIR)/6_eco_${round}_held.def
