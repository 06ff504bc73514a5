set report_failures 0

proc report_item {ok text} {
  global report_failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
  if {!$ok} {
    incr report_failures
  }
}

# A report that cannot run fails
proc report_abort {text} {
  puts "FAIL $text"
  exit 2
}

proc report_end {title} {
  global report_failures
  if {$report_failures} {
    puts "$title FAIL: $report_failures items"
    exit 1
  }
  puts "$title PASS"
}

# SETTINGS
# Every setting comes from the environment; one without a default must be given
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    report_abort "$name is not set"
  }
  return $default
}

proc optional_setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    report_abort "$name: cannot read $path"
  }
  return $path
}

# DATABASES
# A database of its own, so that one session can hold both levels
proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    report_abort "$path holds no design"
  }
  return [$chip getBlock]
}

# Fill and decap are CORE SPACER on this kit, taps CORE WELLTAP
proc cell_kind {master} {
  switch -- [$master getType] {
    BLOCK { return macro }
    CORE_WELLTAP { return tap }
    CORE_SPACER { return fill }
    default { return cell }
  }
}

proc master_area {master} {
  set dbu [[$master getLib] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# LIBERTY
# The platform's cells at one corner in the three threshold voltages, then the SRAM views,
# which exist at the typical corner only, and any other views named
proc read_libraries {corner args} {
  set kit [setting FLOW_HOME]/platforms/asap7/lib/NLDM
  if {![dict exists {slow SS fast FF typ TT} $corner]} {
    report_abort "corner $corner is none of slow, fast and typ"
  }
  set tag [dict get {slow SS fast FF typ TT} $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
        SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $kit/asap7sc7p5t_[format $name $vt $tag]
    }
  }
  lappend files $kit/fakeram_256x128.lib $kit/fakeram7_256x32.lib {*}$args
  # The kit's timing groups on output pins, each reported
  suppress_msg 1212
  foreach file $files {
    if {![file readable $file]} {
      report_abort "cannot read Liberty $file"
    }
    if {[string match *_SEQ_* $file]} {
      set file [gate_arcs_unconditional $file]
    }
    read_liberty $file
  }
}

# OpenSTA passes no clock edge through an ICG whose enable is held at 1 while its CLK to GCLK arc
# carries a when condition, which leaves every register behind the top's group gates unclocked in
# func mode. A run-time copy of the sequential Liberty drops that condition.
proc gate_arcs_unconditional {file} {
  set work [file join [setting REPORT_WORK build/report] liberty]
  file mkdir $work
  set copy [file join $work [file tail $file]]
  set source [open $file]
  set text [read $source]
  close $source
  set arcs [regsub -all {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
  if {$arcs == 0} {
    report_abort "no conditional clock gate arc in $file"
  }
  set target [open $copy.[pid] w]
  puts -nonewline $target $text
  close $target
  file rename -force $copy.[pid] $copy
  return $copy
}
