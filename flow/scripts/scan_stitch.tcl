set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set column_width 6.0

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# A port that the RTL tied low may still hang on a tie cell and the buffer that the flow put on
# it. Remove that driver chain once the port leaves it.
proc remove_dangling_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc place_near {inst bterm} {
  set block [$inst getBlock]
  set core [$block getCoreArea]
  set x [expr {min(max([pin_x $bterm], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {[$core yMax] - [[$inst getMaster] getHeight]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[center $inst] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 921 "Only $total scan flops for $chains chains."
}

# Port buffers in the flops' own threshold voltage
regexp {_ASAP7_75t_\w+$} [[[lindex $flops 0 2] getMaster] getName] vt
set buffer_master [$db findMaster "BUFx2$vt"]

# CHAINS
# Chains of equal length in west to east order, so each owns a slice of the partition. A chain
# snakes down and up through columns about column_width wide, and so starts and ends at the north
# edge near its own pins. SDFH has only QN, so every flop inverts the shifted data.
set start 0
for {set k 0} {$k < $chains} {incr k} {
  set length [expr {$total / $chains + ($k < $total % $chains ? 1 : 0)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]

  # Columns of about column_width, an even number so that the chain ends where it began
  set west [lindex $members 0 0]
  set east [lindex $members end 0]
  set columns [expr {max(2, 2 * round(($east - $west) / (2.0 * $column_width * $dbu)))}]
  set step [expr {max(1.0, ($east - $west + 1) / double($columns))}]
  set ordered {}
  for {set c 0} {$c < $columns} {incr c} {
    set column {}
    foreach flop $members {
      if {min(int(([lindex $flop 0] - $west) / $step), $columns - 1) == $c} {
        lappend column $flop
      }
    }
    if {$c % 2 == 0} {
      set column [lsort -integer -decreasing -index 1 $column]
    } else {
      set column [lsort -integer -increasing -index 1 $column]
    }
    lappend ordered {*}$column
  }
  if {[pin_x $scan_in] > [pin_x $scan_out]} {
    set ordered [lreverse $ordered]
  }

  # Input buffer, then QN to SI from flop to flop
  set from [odb::dbNet_create $block "scan_in_chain$k"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer$k"]
  [$buffer findITerm A] connect [$scan_in getNet]
  [$buffer findITerm Y] connect $from
  place_near $buffer $scan_in

  foreach flop $ordered {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $from
    set from [[$inst findITerm QN] getNet]
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $from
    }
  }

  # Output buffer onto the port, on a fresh net of the port's name
  set tied [$scan_out getNet]
  set net_name [$tied getName]
  $scan_out disconnect
  remove_dangling_drivers $tied
  if {[$block findNet $net_name] ne "NULL"} {
    set net_name "scan_out_chain$k"
  }
  set out_net [odb::dbNet_create $block $net_name]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$k"]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $out_net
  place_near $buffer $scan_out

  puts "Scan chain $k: $length flops"
}
