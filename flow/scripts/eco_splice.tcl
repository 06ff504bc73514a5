# Release 1.1 ECO, splice stage: the wires that the scratch session routed replace theirs in the
# placed database, whose other wires stay as they were; then fill and supply connections. Serves
# the patch, whose nets have no wire before and whose freed nets lose theirs, and each local round.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SPLICE_PLACED) 6_eco_start.sdc
source [file join [file dirname [info script]] eco_held.tcl]
set block [ord::get_db_block]

proc splice_error {message} {
  utl::error FLW 962 "ECO splice: $message"
}

# Every shape of a net's wire as layer or via name and box, in path order
proc wire_shapes {net} {
  set result {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $result
  }
  foreach item [eco_wire_shapes $wire] {
    lassign $item kind object x0 y0 x1 y1
    lappend result [list [$object getName] $x0 $y0 $x1 $y1]
  }
  return $result
}

proc read_list {name} {
  set file [open $::env(RESULTS_DIR)/$name r]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}
set patch_nets [read_list $::env(ECO_SPLICE_NETS)]
set free_nets {}
if {[env_var_exists_and_non_empty ECO_SPLICE_FREE_NETS]} {
  set free_nets [read_list $::env(ECO_SPLICE_FREE_NETS)]
}

set scratch [odb::dbDatabase_create]
odb::read_db $scratch $::env(RESULTS_DIR)/$::env(ECO_SPLICE_ROUTED)
set routed [[$scratch getChip] getBlock]

set shapes 0
foreach name [concat $patch_nets $free_nets] {
  set freed [expr {[lsearch -exact $free_nets $name] >= 0}]
  set net [$block findNet $name]
  set source [$routed findNet $name]
  if {$net eq "NULL" || $source eq "NULL"} {
    splice_error "net $name is missing"
  }
  if {$freed} {
    if {[$net getWire] eq "NULL"} {
      splice_error "freed net $name has no wire before the splice"
    }
    odb::dbWire_destroy [$net getWire]
  } elseif {[$net getWire] ne "NULL"} {
    splice_error "net $name has a wire before the splice"
  }
  if {[$source getWire] eq "NULL"} {
    splice_error "net $name has no wire in the patch route"
  }
  set wire [odb::dbWire_create $net]
  $wire append [$source getWire]
  set copied [wire_shapes $net]
  if {$copied ne [wire_shapes $source]} {
    splice_error "net $name differs from the patch route after the splice"
  }
  incr shapes [llength $copied]
}
puts "ECO splice: [llength $patch_nets] nets without a wire and [llength $free_nets] freed nets, $shapes shapes as routed"

set other 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr other
  }
}
puts "ECO splice: [expr {$other - [llength $patch_nets] - [llength $free_nets]}] other routed nets as before"

if {[check_antennas -report_file $::env(REPORTS_DIR)/[file rootname $::env(ECO_SPLICE_OUT)]_antennas.log]} {
  splice_error "antenna violations on the spliced database"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  splice_error "nets are left unrouted"
}
write_db $::env(RESULTS_DIR)/$::env(ECO_SPLICE_OUT)
