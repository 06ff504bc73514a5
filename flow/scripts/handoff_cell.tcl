# The core as a Liberty cell in a netlist of its own, for the chip-level checks of the hand-off.
# Sourced by handoff_sdc_check.tcl and handoff_chain.tcl, both run in sta.

# The kit's cells of one corner, in the three threshold voltages, as a chip session loads them
proc read_kit_libraries {corner} {
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  if {![dict exists {slow SS fast FF typ TT} $corner]} {
    error "Hand-off: corner $corner is none of slow, fast, typ"
  }
  set tag [dict get {slow SS fast FF typ TT} $corner]
  suppress_msg 1212
  foreach vt {LVT RVT SLVT} {
    foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
        SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      set file $kit/asap7sc7p5t_[format $name $vt $tag]
      if {![file readable $file]} {
        error "Hand-off: cannot read Liberty $file"
      }
      read_liberty $file
    }
  }
}

# The cell's signal ports as {name direction width}, a bus by its base name. Bus bits that the
# view lists one by one are gathered into their bus. write_timing_model lists the supply pins as
# plain inputs, so they are named here and left out.
proc cell_ports {cell_name supplies} {
  set cells [get_lib_cells -quiet */$cell_name]
  if {[llength $cells] != 1} {
    error "Hand-off: [llength $cells] Liberty cells named $cell_name"
  }
  set ports {}
  set iterator [[lindex $cells 0] liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd] || [$port bus_name] in $supplies} {
      continue
    }
    set direction [get_property $port direction]
    set name [$port bus_name]
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base high low]} {
      dict set ports $base [list $direction [expr {max($high, $low) + 1}]]
    } elseif {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      set width [expr {[dict exists $ports $base] ? max([lindex [dict get $ports $base] 1], $bit + 1) : $bit + 1}]
      dict set ports $base [list $direction $width]
    } else {
      dict set ports $name [list $direction 0]
    }
  }
  $iterator finish
  set result {}
  dict for {name values} $ports {
    lappend result [list $name {*}$values]
  }
  return $result
}

# A Verilog declaration of a port or wire of the given width (0 for a scalar)
proc declaration {kind name width} {
  if {$width == 0} {
    return "  $kind $name;"
  }
  return "  $kind \[[expr {$width - 1}]:0\] $name;"
}
