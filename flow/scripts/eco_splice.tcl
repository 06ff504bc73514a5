# Release 1.1 ECO, splice stage: the routed wires of the patch's and the freed nets, from the
# scratch session, replace theirs in the placed database, whose other wires stay 1.0's; then
# fill and supply connections. Writes 6_1_fill.odb for the flow's final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_placed.odb 6_eco_start.sdc
set block [ord::get_db_block]

proc splice_error {message} {
  utl::error FLW 962 "ECO splice: $message"
}

# Every shape of a net's wire as layer and box, in path order
proc wire_shapes {net} {
  set result {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $result
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [odb::dbWirePathShape_shape_get $pshape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend result [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $result
}

proc read_list {name} {
  set file [open $::env(RESULTS_DIR)/$name r]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}
set patch_nets [read_list 6_eco_patch_nets.txt]
set free_nets [read_list 6_eco_free_nets.txt]

set scratch [odb::dbDatabase_create]
odb::read_db $scratch $::env(RESULTS_DIR)/6_eco_patch_routed.odb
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
puts "ECO splice: [llength $patch_nets] patch nets and [llength $free_nets] freed nets, $shapes shapes as routed"

set other 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr other
  }
}
puts "ECO splice: [expr {$other - [llength $patch_nets] - [llength $free_nets]}] other routed nets as in 1.0"

if {[check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]} {
  splice_error "antenna violations on the spliced database"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  splice_error "nets are left unrouted"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
