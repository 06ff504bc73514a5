# The stream enters on the west edge and leaves on the east edge, both within the spine. Every
# other port sits on the south edge near the centre: the clocks, resets and test pins in the
# south channel, where the clock trunk starts, and the scan and register ports on M7 over the
# partitions on either side of it as well.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set spine_bottom [$die yMin]
set spine_top [$die yMax]
set channel_west [$die xMin]
set channel_east [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "anc_partition"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$die yMin]} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    if {[$box xMin] == [$die xMin]} {
      set channel_west [$box xMax]
    } else {
      set channel_east [$box xMin]
    }
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

# STREAM
set spine "[microns $spine_bottom]-[microns $spine_top]"
set_io_pin_constraint -pin_names [port_names stream_in_*] -region left:$spine
set_io_pin_constraint -pin_names [port_names stream_out_*] -region right:$spine

# CLOCKS, RESETS AND TEST
set channel "[microns $channel_west]-[microns $channel_east]"
set_io_pin_constraint -pin_names [port_names {clk reg_clk scan_clk rst_n reg_rst_n test_mode scan_en}] \
  -region bottom:$channel

# SCAN AND REGISTER PORT
set reach [expr {round($::env(TOP_SOUTH_REACH) * $dbu)}]
set south "[microns [expr {$channel_west - $reach}]]-[microns [expr {$channel_east + $reach}]]"
set_io_pin_constraint -pin_names [port_names {scan_in* scan_out* reg_req reg_we reg_addr* reg_wdata* \
  reg_ack reg_rdata*}] -region bottom:$south
