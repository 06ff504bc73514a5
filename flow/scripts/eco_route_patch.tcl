# Release 1.1 ECO, route stage: a scratch session read from a held DEF, in which only the nets to
# route are regular and every other net is special with its wires as special wires. Serves the
# patch and each local round.
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(RESULTS_DIR)/$::env(ECO_ROUTE_DEF)
source [file join [file dirname [info script]] top_route_layers.tcl]
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
proc read_list {name} {
  set file [open $::env(RESULTS_DIR)/$name r]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}
set patch_nets {}
foreach name $::env(ECO_ROUTE_NETS) {
  set patch_nets [concat $patch_nets [read_list $name]]
}
set regular 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr regular
  }
}
puts "ECO route: [llength $patch_nets] nets to route, $regular regular nets with two pins or more"
foreach name $patch_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    utl::error FLW 961 "ECO route: net $name is missing or special"
  }
}

read_guides $::env(RESULTS_DIR)/$::env(ECO_ROUTE_GUIDE)
set stem [file rootname $::env(ECO_ROUTE_OUT)]
set arguments [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty ECO_ROUTE_END_ITERATION]} {
  lappend arguments -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_OUT)
