# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M7, so it is
# estimated on M5 (19 ohm/um) instead.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocked a top's SRAMs well ahead of
# its flops. The bias and schedule SRAMs leave their clock net before the tree is built, and
# top_clock_repair.tcl hangs each on the register tree next to it.
set block [ord::get_db_block]
set ::top_sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "anc_partition"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 991 "The clock pin of [$inst getName] is open."
  }
  lappend ::top_sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
  puts "Clock pin of [$inst getName] taken off [$net getName] for the tree"
}

# PARTITION CLOCK PINS
# Each group gate drives one partition clock pin, and the tree builder leaves a net with one sink
# as it is. The gate is an ICGx1 behind its wrapper, which gave 410 ps of slew at the pin, so a
# clock buffer beside the gate drives that wire instead.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "anc_partition"} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 993 "The clock pin of [$inst getName] is not driven by a clock gate."
  }
  set location [$gate getLocation]
  insert_buffer -buffer_cell $::env(TOP_PARTITION_CLOCK_BUFFER) -net [$net getName] \
    -location [lmap value $location {ord::dbu_to_microns $value}] \
    -buffer_name [$inst getName]_clock_buffer -net_name [$inst getName]_clock
  puts "Clock pin of [$inst getName] driven by a $::env(TOP_PARTITION_CLOCK_BUFFER) beside [$gate getName]"
}

# STREAM PORT FLOPS
# The stream's first and last stages must see the clock within 350 ps of the clk port, like the
# neighbouring cores, where the tree balances the top's registers against the partitions' internal
# latency, about twice that. They leave the clock net here, and top_clock_repair.tcl gives them a
# branch of their own from the top's group gate once the tree is built.
set ::top_stream_flops {}
set ::top_stream_gate ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  set matched 0
  foreach pattern $::env(TOP_STREAM_PORT_FLOPS) {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched || ![[$inst getMaster] isSequential]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
    utl::error FLW 994 "The clock of stream flop $name does not come straight from a group gate."
  }
  if {$::top_stream_gate eq ""} {
    set ::top_stream_gate [$driver getName]
  } elseif {$::top_stream_gate ne [$driver getName]} {
    utl::error FLW 995 "Stream flops on two gates: $::top_stream_gate and [$driver getName]."
  }
  lappend ::top_stream_flops $name
  $iterm disconnect
}
if {[llength $::top_stream_flops] != $::env(TOP_STREAM_PORT_FLOP_COUNT)} {
  utl::error FLW 996 "[llength $::top_stream_flops] stream port flops found, $::env(TOP_STREAM_PORT_FLOP_COUNT) expected."
}
puts "Stream port flops: [llength $::top_stream_flops] taken off the clock of $::top_stream_gate"
