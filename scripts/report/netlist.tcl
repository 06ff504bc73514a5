source [file join [file dirname [info script]] common.tcl]

set path [input_file NETLIST_ODB]
set netlist [setting NETLIST_FILE]
read_db $path

# Taps, fill and decap have no Liberty view and no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[cell_kind $master] in {tap fill}} {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "netlist [file tail $netlist] from [file tail $path]"
