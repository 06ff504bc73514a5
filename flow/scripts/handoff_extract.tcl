set odb $::env(VIEW_ODB)
if {![file readable $odb]} {
  error "Hand-off: cannot read $odb"
}
read_db $odb
set block [ord::get_db_block]

# Extraction without detailed routing would hand off pin loads alone
set routed 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {$routed == 0} {
  error "Hand-off: [file tail $odb] has no detailed routing to extract"
}
if {[llength $unrouted]} {
  error "Hand-off: [llength $unrouted] nets of [file tail $odb] are not routed, among them [lrange $unrouted 0 4]"
}

# The kit's rules hold one process corner, which serves slow, fast and typ alike
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
file delete [$block getName].totCap
if {![file exists $::env(VIEW_SPEF)] || [file size $::env(VIEW_SPEF)] == 0} {
  error "Hand-off: extraction of [file tail $odb] wrote no SPEF"
}
puts "Hand-off: [file tail $::env(VIEW_SPEF)] extracted from [file tail $odb], $routed routed nets"
