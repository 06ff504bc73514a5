# The core's final database at one corner, with its SPEF, as the hand-off constraints are measured
# and compared on it. Sourced by handoff_sdc.tcl and handoff_sdc_compare.tcl.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set libraries [concat $::env($::env(VIEW_KIT_CORNER)_NLDM_LIB_FILES) $::env(VIEW_LIBRARIES)]
foreach file [list $::env(VIEW_ODB) $::env(VIEW_SPEF) {*}$libraries] {
  if {![file readable $file]} {
    error "Hand-off SDC $mode $corner: cannot read $file"
  }
}

# LIBRARIES
# The project's reports pass the clock edge through the group gates from a copy of each
# sequential library, whose ICG arc otherwise carries a when condition that case analysis closes
set ::env(REPORT_WORK) $::env(VIEW_WORK)
source [file join [file dirname [info script]] .. .. scripts report common.tcl]
suppress_msg 1212
foreach library $libraries {
  if {[string match *_SEQ_* [file tail $library]]} {
    set library [gate_arcs_unconditional $library]
  }
  read_liberty $library
}
read_db $::env(VIEW_ODB)

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [llength [get_lib_cells -quiet */$master]] == 0} {
    error "Hand-off SDC $mode $corner: no Liberty view of $master ([$inst getName])"
  }
}

# PARASITICS
# Read before the constraints, so that the register that each budget counts from is chosen on the
# routed layout, and again after them, so that their port loads are timed with the parasitics. A
# net or instance of the SPEF that the database lacks means another database's SPEF.
proc read_parasitics {} {
  global mode corner
  sta::redirect_string_begin
  set failed [catch {read_spef $::env(VIEW_SPEF)} message]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {$failed} {
    error "Hand-off SDC $mode $corner: reading [file tail $::env(VIEW_SPEF)] stopped: $message"
  }
  set unknown [regexp -all -inline -line {^.*not found.*$} $report]
  if {[llength $unknown]} {
    error "Hand-off SDC $mode $corner: [llength $unknown] names in [file tail $::env(VIEW_SPEF)] are not in\
      [file tail $::env(VIEW_ODB)], the first: [lindex $unknown 0]"
  }
}
read_parasitics

# Every driver with a load must be annotated, or the SPEF is not this database's. The tree's
# dummy loads drive nothing and have no parasitics.
proc check_annotation {} {
  global mode corner
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set listing [regexp -inline {Found \d+ unannotated drivers\.\n(?:\s+\S+\n)*} $report]
  if {$listing eq ""} {
    error "Hand-off SDC $mode $corner: no list of unannotated drivers in the parasitic annotation report:\n$report"
  }
  set missing {}
  foreach name [lrange [lindex $listing 0] 4 end] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set port [get_ports -quiet $name]
      if {[llength $port] == 0} {
        lappend missing $name
        continue
      }
      set pin [sta::get_port_pin $port]
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "Hand-off SDC $mode $corner: [llength $missing] drivers with loads have no parasitics in\
      [file tail $::env(VIEW_SPEF)], among them [lrange $missing 0 4]"
  }
}

# Port slack under the constraints in force, the figure that the source and the generated SDC
# must share. An unconstrained side reads INF.
# A port that reaches no instance pin, such as an address bit that the core does not decode,
# reads the slack of its own port delay alone on the layout, with no path behind it, and has no
# arc in the Liberty view: it is written as untimed
proc port_slacks {} {
  set block [ord::get_db_block]
  set rows {}
  foreach port [get_ports *] {
    set row [list [get_full_name $port]]
    set term [$block findBTerm [get_full_name $port]]
    if {$term ne "NULL" && ([$term getNet] eq "NULL" || [llength [[$term getNet] getITerms]] == 0)} {
      lappend rows [concat $row INF INF]
      continue
    }
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {[string match -nocase *inf* $slack] || abs($slack) > 1e20} {
        lappend row INF
      } else {
        lappend row [format %.3f $slack]
      }
    }
    lappend rows $row
  }
  return [lsort -index 0 $rows]
}
