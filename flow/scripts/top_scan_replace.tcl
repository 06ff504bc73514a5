set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set excluded $::env(TOP_SCAN_EXCLUDE)

set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    continue
  }
  set name [$inst getName]
  set keep_out 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set keep_out 1
    }
  }
  if {$keep_out} {
    lappend kept $name
    continue
  }
  if {$edge ne "H"} {
    utl::error FLW 971 "$name is a falling-edge flop ($master_name); the top segments have no lockup latches."
  }

  # REPLACE
  # Same drive and threshold voltage. The scan input stays open until the segments are stitched
  # after global placement.
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 972 "No scan twin SDFHx${drive}_ASAP7_75t_${vt} for $name."
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}

puts "Top scan replacement: $replaced flops replaced, [llength $kept] kept out of the segments"
foreach name [lsort -dictionary $kept] {
  puts "  kept plain: $name"
}
