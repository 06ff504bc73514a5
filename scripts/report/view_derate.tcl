# Whether the partition's timing view carries the constraints' OCV derates. The view of one corner
# is written twice from the final layout, as flow/scripts/partition_abstract.tcl writes it: once
# with the derates that the constraints set, once with them removed. The worst hold check from
# scan_in[0] is printed for each. The two files are then compared, the library name aside. Equal
# files mean that the view's check arcs hold the block's internal clock and data delays without
# derates, while a flat timing derates them: a top timed from the views reads hold at the
# block's inputs better than flat timing does, by about 5% of the internal clock latency and of
# the internal data delay.
set corner $::env(ABSTRACT_CORNER)
set out $::env(VIEW_DERATE_DIR)
source $::env(PLATFORM_TCL)
define_corners $corner
foreach library $::env(ABSTRACT_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(OBJECTS_DIR)/abstract_6_final.spef
if {![file readable $spef]} {
  puts "VIEW DERATE FAIL: $spef is missing: make partition-views writes it"
  exit 1
}
read_spef $spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

proc hold_from_scan_in {} {
  set paths [find_timing_paths -path_delay min -from [get_ports {scan_in[0]}]]
  if {[llength $paths] == 0} {
    puts "VIEW DERATE FAIL: no hold path from scan_in\[0\]"
    exit 1
  }
  set path [lindex $paths 0]
  return [format "%s: slack %.1f ps" [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}

puts "with the derates: [hold_from_scan_in]"
write_timing_model -library_name view $out/with_derates.lib
unset_timing_derate
puts "without derates: [hold_from_scan_in]"
write_timing_model -library_name view $out/without_derates.lib

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if {[string length $text] == 0} {
    puts "VIEW DERATE FAIL: $path is empty"
    exit 1
  }
  return $text
}
if {[read_text $out/with_derates.lib] eq [read_text $out/without_derates.lib]} {
  puts "VIEW DERATE: the $corner view is the same with and without the derates"
} else {
  puts "VIEW DERATE: the $corner view differs with the derates"
}
