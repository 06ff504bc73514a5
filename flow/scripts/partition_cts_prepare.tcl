# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, where the tree's M5 has 19
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well apart from the registers. The
# SRAMs leave the clock net here and join the register tree once it is built.
set ::partition_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::partition_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "SRAM clocks: [llength $::partition_sram_clocks] pins taken off the clock net"
