source [file join [file dirname [info script]] common.tcl]

set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set top_netlist [input_file TOP_NETLIST]
set partition_netlist [input_file PARTITION_NETLIST]
set sdc [input_file FLAT_SDC]
set top_spef [optional_setting TOP_SPEF]
set partition_spef [optional_setting PARTITION_SPEF]
set design [setting FLAT_DESIGN anc_core]
set partition [setting FLAT_PARTITION anc_partition]
set margin [setting SLACK_MARGIN 0]
if {($top_spef eq "") != ($partition_spef eq "")} {
  report_abort "TOP_SPEF and PARTITION_SPEF must be given together"
}
foreach file [list $top_spef $partition_spef] {
  if {$file ne "" && ![file readable $file]} {
    report_abort "cannot read SPEF $file"
  }
}

# NETLISTS
# The partition's own netlist stands for each copy, so its Liberty view must not be read here
read_libraries $corner
read_verilog $partition_netlist
read_verilog $top_netlist
link_design $design

set copies [get_cells -quiet -filter "ref_name == $partition" *]
if {[llength $copies] == 0} {
  report_abort "$design holds no instance of $partition"
}
foreach copy $copies {
  if {[llength [get_cells -quiet [get_full_name $copy]/*]] == 0} {
    report_abort "[get_full_name $copy] is a black box: $partition_netlist does not define $partition"
  }
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# The coupling SRAMs inside the copies keep the derate of the partition's constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PARASITICS
# Read after the constraints, so that their port loads are timed with the parasitics
if {$top_spef ne ""} {
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $partition_spef
  }
  set parasitics "SPEF [file tail $top_spef] and [file tail $partition_spef] for each copy"
} else {
  set parasitics "none: no SPEF given, so every wire has zero delay and the slack is optimistic"
}
puts [format "flat %s: %d copies of %s, %s and %s, %s corner, %s constraints (%s), parasitics %s" \
  $design [llength $copies] $partition [file tail $top_netlist] [file tail $partition_netlist] $corner $mode \
  [file tail $sdc] $parasitics]

# SLACK
foreach {check side} {setup max hold min} {
  set slack [sta::worst_slack_cmd $side]
  if {$slack > 1e20} {
    report_abort "no timed $check path"
  }
  set slack [sta::time_sta_ui $slack]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  report_item [expr {$slack >= $margin}] [format "flat %s %s %s: worst slack %.1f ps, total negative %.1f ps, limit at least %g ps" \
    $mode $check $corner $slack $total $margin]
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

report_end "FLAT TIMING"
