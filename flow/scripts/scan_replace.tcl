set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set excluded [env_var_or_empty SCAN_EXCLUDE]

set replaced 0
set kept 0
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
    incr kept
    continue
  }
  # Chains run on the rising edge alone, without lockup latches
  if {$edge ne "H"} {
    utl::error FLW 911 "$name is a falling-edge flop ($master_name); the scan chains have no lockup latches."
  }

  # REPLACE
  # The scan twin keeps drive and threshold voltage, and its scan input stays open until the chains
  # are stitched after global placement. OpenROAD's scan_replace crashes on this kit.
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}

puts "Scan replacement: $replaced flops replaced, $kept kept out of the chains"
