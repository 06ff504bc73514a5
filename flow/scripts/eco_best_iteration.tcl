# Release 1.1 ECO, place stage: BEST_ITER (word 11, byte 0x02C) and ID 0x414E4302 on a copy of
# release 1.0's routed top. The new cells are placed with every 1.0 cell locked and routed
# globally, and the held DEF keeps every other routed net at its 1.0 wiring as special wires, so
# that the route stage (eco_route_patch.tcl) moves only the patch's nets and the freed nets.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
source [file join [file dirname [info script]] top_final_rc.tcl]
source [file join [file dirname [info script]] top_route_layers.tcl]
source [file join [file dirname [info script]] eco_held.tcl]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

puts [format "ECO start (1.0's parasitics): top setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set vt $::env(ECO_VT)
set bits 24

proc eco_error {message} {
  utl::error FLW 960 "ECO: $message"
}

# Instances by unescaped name
set plain_names [dict create]
foreach inst [$block getInsts] {
  dict set plain_names [string map {\\ {}} [$inst getName]] $inst
}
proc find_inst {name} {
  if {![dict exists $::plain_names $name]} {
    eco_error "no instance $name"
  }
  return [dict get $::plain_names $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    eco_error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_center {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# 1.0 as it stands
set before_cells [dict create]
set before_status [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  dict set before_status [$inst getName] [$inst getPlacementStatus]
}
set before_nets [dict create]
foreach net [$block getNets] {
  dict set before_nets [$net getName] 1
}

# Nets whose pins change, and new cells
set touched [dict create]
set added {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_cell {kind name location} {
  set master [$::db findMaster ${kind}_ASAP7_75t_$::vt]
  if {$master eq "NULL"} {
    eco_error "no master ${kind}_ASAP7_75t_$::vt"
  }
  if {[$::block findInst $name] ne "NULL"} {
    eco_error "instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lassign $location x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    eco_error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A gate with its inputs and a new output net
proc gate {kind name location inputs} {
  set inst [new_cell $kind $name $location]
  foreach pin {A B C D} net $inputs {
    if {$net ne ""} {
      connect $inst $pin $net
    }
  }
  set out [new_net ${name}_y]
  connect $inst Y $out
  return $out
}

# THE 1.0 CELLS THAT THE PATCH READS
set address_n {}
set address_insts {}
for {set k 0} {$k < 7} {incr k} {
  set inst [find_inst "u_register_crossing/access_address\[$k\]\$_DFF_P_"]
  lappend address_insts $inst
  lappend address_n [pin_net $inst QN]
}
set read_hold {}
set count_n {}
set count_insts {}
for {set i 0} {$i < $bits} {incr i} {
  lappend read_hold [find_inst "u_register_crossing/read_hold\[$i\]\$_DFF_P_"]
  set inst [find_inst "u_run_counters/iteration_count\[$i\]\$_SDFFE_PP0P_"]
  lappend count_insts $inst
  lappend count_n [pin_net $inst QN]
}

# SCAN SEGMENTS
# Driver of a scan flop's SI: a flop, or the port that starts its segment
proc scan_source {inst} {
  set net [pin_net $inst SI]
  while {1} {
    set bterms [$net getBTerms]
    foreach bterm $bterms {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      eco_error "the scan input of [$inst getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set net [pin_net $driver A]
    } elseif {[string match DLL* $master]} {
      # a lockup latch
      set net [pin_net $driver D]
    } elseif {[string match SDF* $master]} {
      return [list cell $driver]
    } elseif {[[$driver getMaster] isBlock]} {
      # a partition's chain output starts the segment
      return [list port [$driver getName]]
    } else {
      eco_error "the scan input of [$inst getName] comes from a $master"
    }
  }
}

set sources [dict create]
set best_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  dict set sources [$inst getName] [scan_source $inst]
  if {[string match "u_energy/best_state*" [$inst getName]]} {
    lappend best_flops $inst
  }
}

# Segment of a scan flop, by its scan_in port
set segment_of [dict create]
proc segment {name} {
  set trail {}
  while {![dict exists $::segment_of $name]} {
    lappend trail $name
    if {![dict exists $::sources $name]} {
      eco_error "$name is in no top segment"
    }
    lassign [dict get $::sources $name] kind source
    if {$kind eq "port"} {
      set port $source
      break
    }
    set name [$source getName]
    if {[llength $trail] > 4000} {
      eco_error "scan loop at $name"
    }
  }
  if {![info exists port]} {
    set port [dict get $::segment_of $name]
  }
  foreach step $trail {
    dict set ::segment_of $step $port
  }
  return $port
}

# Candidates: best_state flops fed by a best_state flop on the same leaf net
set per_segment [dict create]
set candidates [dict create]
foreach inst $best_flops {
  set port [segment [$inst getName]]
  dict incr per_segment $port
  lassign [dict get $sources [$inst getName]] kind source
  if {$kind eq "cell" && [string match "u_energy/best_state*" [$source getName]]
      && [pin_net $source CLK] eq [pin_net $inst CLK]} {
    dict lappend candidates $port $inst
  }
}
set order [lsort -integer -decreasing -stride 2 -index 1 $per_segment]
puts "ECO: best_state flops by segment: $order"

# One chosen flop a segment, each on its own leaf net
set used_leaves [dict create]
set chosen {}
foreach {port count} $order {
  if {![dict exists $candidates $port]} {
    continue
  }
  foreach inst [dict get $candidates $port] {
    set leaf [[pin_net $inst CLK] getName]
    if {![dict exists $used_leaves $leaf]} {
      dict set used_leaves $leaf 1
      lappend chosen $inst
      break
    }
  }
}
set segments [llength $chosen]
if {$segments == 0} {
  eco_error "no segment has a best_state pair on one leaf net"
}
set shares {}
for {set s 0} {$s < $segments} {incr s} {
  lappend shares [expr {$bits / $segments + ($s < $bits % $segments ? 1 : 0)}]
}
foreach b $chosen share $shares {
  puts "ECO: segment [dict get $segment_of [$b getName]] takes $share flops ahead of [$b getName] on [[pin_net $b CLK] getName]"
}

# DECODES
# word 11: a0 a1 ~a2 a3 ~a4 ~a5 ~a6, from QN
set decode_at [mean_center $address_insts]
set read_at [mean_center $read_hold]
remove_fillers
global_route -start_incremental

lassign $address_n n0 n1 n2 n3 n4 n5 n6
set w11_low [gate NOR3x1 eco_word11_low $decode_at [list $n0 $n1 $n3]]
set w11_high [gate AND4x1 eco_word11_high $decode_at [list $n2 $n4 $n5 $n6]]
set w11_n {}
for {set c 0} {$c < 4} {incr c} {
  lappend w11_n [gate NAND2x1 eco_word11_n$c $read_at [list $w11_low $w11_high]]
}
# word 0: every QN high
set w0_low [gate AND4x1 eco_word0_low $decode_at [list $n0 $n1 $n2 $n3]]
set w0_high [gate AND3x1 eco_word0_high $decode_at [list $n4 $n5 $n6]]
set w0 [gate AND2x2 eco_word0 $read_at [list $w0_low $w0_high]]
set w0_n [gate NAND2x1 eco_word0_n $read_at [list $w0_low $w0_high]]

# THE NEW REGISTERS
# Next bits in order ahead of each chosen flop B; names in the best_state form
set template [[lindex $best_flops 0] getName]
if {![regexp {^(.*)best_state(\\?)\[[0-9]+\\?\](.*)$} $template -> prefix escape suffix]} {
  eco_error "unexpected best_state name $template"
}
set flops {}
set i 0
foreach b $chosen share $shares {
  set clock [pin_net $b CLK]
  set enable [pin_net $b SE]
  set chain_in [pin_net $b SI]
  lassign [center $b] bx by
  for {set j 0} {$j < $share} {incr j} {
    set name "${prefix}best_iteration${escape}\[$i${escape}\]$suffix"
    set flop [new_cell SDFHx1 $name [list $bx $by]]
    connect $flop CLK $clock
    connect $flop SE $enable
    connect $flop SI $chain_in
    set count [lindex $count_insts $i]
    lassign [center $count] cx cy
    set d [gate INVx1 eco_bi_d_$i [list [expr {($bx + $cx) / 2}] [expr {($by + $cy) / 2}]] \
      [list [lindex $count_n $i]]]
    connect $flop D $d
    set q [new_net eco_bi_qn_$i]
    connect $flop QN $q
    set chain_in $q
    lappend flops $flop
    incr i
  }
  connect $b SI $chain_in
}

# READ PATH
# read_hold[i].D = access_rdata[i] | (word11 & best_iteration[i]); bit 0 masked, bit 1 set at word 0
for {set i 0} {$i < $bits} {incr i} {
  set hold [lindex $read_hold $i]
  set rdata [pin_net $hold D]
  set at [center $hold]
  set pick [gate NOR2x1 eco_bi_pick_$i $at [list [lindex $w11_n [expr {$i % 4}]] \
    [pin_net [lindex $flops $i] QN]]]
  if {$i == 0} {
    set rdata [gate AND2x2 eco_id_mask_0 $at [list $rdata $w0_n]]
    set out [gate OR2x2 eco_bi_read_$i $at [list $rdata $pick]]
  } elseif {$i == 1} {
    set out [gate OR3x1 eco_bi_read_$i $at [list $rdata $pick $w0]]
  } else {
    set out [gate OR2x2 eco_bi_read_$i $at [list $rdata $pick]]
  }
  connect $hold D $out
}
puts "ECO: [llength $added] cells added"

# HOLD CELLS ON 1.0 PINS
# ECO_HOLD_FIXES: lines "instance/pin master", by unescaped name
set hold_fixes 0
if {[env_var_exists_and_non_empty ECO_HOLD_FIXES]} {
  set file [open $::env(ECO_HOLD_FIXES) r]
  foreach line [split [read $file] \n] {
    set fields [split [string trim [lindex [split $line #] 0]]]
    set fields [lsearch -all -inline -not -exact $fields ""]
    if {[llength $fields] == 0} {
      continue
    }
    if {[llength $fields] != 2} {
      eco_error "unread hold fix: $line"
    }
    lassign $fields pin_name master_name
    set cut [string last / $pin_name]
    set inst [find_inst [string range $pin_name 0 [expr {$cut - 1}]]]
    set pin [string range $pin_name [expr {$cut + 1}] end]
    set old_net [pin_net $inst $pin]
    set name eco_hold_$hold_fixes
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      eco_error "no master $master_name"
    }
    set cell [odb::dbInst_create $block $master $name]
    lassign [center $inst] x y
    $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
    lappend added $cell
    connect $cell A $old_net
    set out [new_net ${name}_y]
    connect $cell Y $out
    connect $inst $pin $out
    puts "ECO: $master_name $name ahead of $pin_name"
    incr hold_fixes
  }
  close $file
}

# REPAIR
# 1.0's cells and nets dont_touch
foreach inst [$block getInsts] {
  if {[dict exists $before_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $before_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Only new cells move
proc lock_old {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::before_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_old {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before_status $name]} {
      $inst setPlacementStatus [dict get $::before_status $name]
    }
  }
}
lock_old
detailed_placement
# Estimates from here on; the patch's endpoints are judged by them
estimate_parasitics -placement

proc endpoint_slack {pins kind} {
  set worst 1e9
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      eco_error "no pin $name in timing"
    }
    set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc patch_endpoints {} {
  set pins {}
  foreach flop $::flops {
    lappend pins "[$flop getName]/D" "[$flop getName]/SI"
  }
  foreach hold $::read_hold {
    lappend pins "[$hold getName]/D"
  }
  foreach b $::chosen {
    lappend pins "[$b getName]/SI"
  }
  return $pins
}

proc state {label} {
  set pins [patch_endpoints]
  puts [format "ECO %s: top setup %.1f ps, hold %.1f ps; patch endpoints setup %.1f ps, hold %.1f ps" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [endpoint_slack $pins max] [endpoint_slack $pins min]]
}
state "after placement"

set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_design -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_dont_use $delay_cells
detailed_placement
unlock_old
check_placement -verbose
state "after repair"

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    if {[lsearch -exact $added $inst] < 0} {
      lappend added $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          touch [$iterm getNet]
        }
      }
    }
  } elseif {[dict get $before_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    eco_error "1.0 cell $name changed or moved"
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# GLOBAL ROUTE OF THE PATCH
set rerouted 0
foreach net [dict values $touched] {
  if {[$block findNet [$net getName]] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: [llength $added] cells added, $rerouted nets to route ([dict size $before_nets] nets in 1.0)"
global_route -end_incremental

# OUTPUTS
set patch_nets {}
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    lappend patch_nets $name
  }
}
set file [open $::env(RESULTS_DIR)/6_eco_patch_nets.txt w]
puts $file [join $patch_nets \n]
close $file

# Freed nets, by unescaped name
set free [dict create]
set plain_nets [dict create]
foreach net [$block getNets] {
  dict set plain_nets [string map {\\ {}} [$net getName]] $net
}
if {[env_var_exists_and_non_empty ECO_FREE_NETS]} {
  set file [open $::env(ECO_FREE_NETS) r]
  foreach line [split [read $file] \n] {
    set name [string trim [lindex [split $line #] 0]]
    if {$name eq ""} {
      continue
    }
    if {![dict exists $plain_nets $name]} {
      eco_error "no free net $name"
    }
    set net [dict get $plain_nets $name]
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
      eco_error "free net $name is not a routed 1.0 net outside the patch"
    }
    dict set free [$net getName] $net
  }
  close $file
}
set file [open $::env(RESULTS_DIR)/6_eco_free_nets.txt w]
puts $file [join [lsort [dict keys $free]] \n]
close $file
puts "ECO: [llength $patch_nets] patch nets, [dict size $free] freed nets"

set file [open $::env(REPORTS_DIR)/6_eco_cells.txt w]
foreach inst $added {
  lassign [center $inst] x y
  puts $file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $file

# Guides of patch and freed nets only
set keep $free
foreach name $patch_nets {
  dict set keep $name 1
}
eco_write_guides $keep $::env(RESULTS_DIR)/6_eco_patch.guide

write_db $::env(RESULTS_DIR)/6_eco_placed.odb

eco_write_held_def $block $keep $::env(RESULTS_DIR)/6_eco_held.def
