# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS AND PARTITIONS
# The bumps sit on a 50 um grid centred on the die, as scripts/bump_sources.py places them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set bump_pitch 50.0
set bump_x [expr {($die_width - (int($die_width / $bump_pitch) - 1) * $bump_pitch) / 2}]
set bump_y [expr {($die_height - (int($die_height / $bump_pitch) - 1) * $bump_pitch) / 2}]

set partition_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "anc_partition"} {
    set box [$inst getBBox]
    lappend partition_columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set partition_columns [lsort -real -unique $partition_columns]

# pdngen's -offset is the centre of each pair's first strap, which is VSS
proc strap_offset {centre pitch width} {
  set offset [expr {fmod($centre, $pitch)}]
  if {$offset < $width / 2.0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.3f $offset]
}

# CORE GRID
# Rails with M5 and M6 straps feed the top's own cells in the spine and the channels. M7 straps
# cross the whole die and land on the partitions' M6 supply pins and on the spine's M6 straps.
# M8 and M9 carry the bump current. Bumps sit over the M9 straps, which are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 pairs on the partition centre lines
# The analysis joins a partition's supply pins to the grid at the middle of each M6 pin, so the
# whole partition current enters there. A VSS and VDD pair on that line takes it straight up to
# M8. Its pitch stays near 10.8 um (an eighth of the M7 tracks) and fits both partition columns.
set m7_width 0.544
set m7_spacing 0.096
set m7_span [expr {[lindex $partition_columns end] - [lindex $partition_columns 0]}]
set m7_pitch [format %.3f [expr {$m7_span / round($m7_span / 10.8)}]]
set m7_first [expr {[lindex $partition_columns 0] - ($m7_width + $m7_spacing) / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [strap_offset $m7_first $m7_pitch $m7_width]

# M8 and M9 at 2 um, the kit's widest, and over the 1 um apart that long straps need. A pair
# pitch of 6.25 um divides the bump pitch, and each net's straps sit a quarter pitch off its
# bumps, so every pad covers three straps of its own net. Against 1.6 um at 8 um this took the
# worst M9 node of the shift case from 10.5 to 6.3 mV.
set mesh_width 2.0
set mesh_pitch 6.25
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [strap_offset [expr {$bump_y + $mesh_pitch / 4}] $mesh_pitch $mesh_width]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [strap_offset [expr {$bump_x + $mesh_pitch / 4}] $mesh_pitch $mesh_width]

# pdngen's default via arrays above M6 break the cut spacing of V6 to V8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Along the partitions' pin edges the core grid stops 1 um short, inside the 2 um row halo, so
# that the spine's M5 straps still cross the rails of its first row.
define_pdn_grid -name partitions -macro -cells anc_partition -voltage_domains CORE -halo {2 1}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMS
# The core grid's M5 straps cross each SRAM and take its M4 supply pins
define_pdn_grid -name srams -macro -cells fakeram7_256x32 -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid srams -layers {M4 M5}
