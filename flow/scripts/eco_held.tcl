# WIRE SHAPES
# Every shape of a wire in path order: kind (via or wire), via or layer, and box
proc eco_wire_shapes {wire} {
  set result {}
  set itr [odb::dbWirePathItr]
  set wire_path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $wire_path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [odb::dbWirePathShape_shape_get $pshape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend result [list via $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend result [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
          [$shape yMax]]
      }
    }
  }
  return $result
}

# GUIDES
# The global route's guides of the nets in keep (a dict by name) only
proc eco_write_guides {keep path} {
  write_guides $::env(OBJECTS_DIR)/6_eco_all.guide
  set in [open $::env(OBJECTS_DIR)/6_eco_all.guide r]
  set out [open $path w]
  set kept 0
  set write 0
  while {[gets $in line] >= 0} {
    if {$line ne "(" && $line ne ")" && [string first " " $line] < 0} {
      set write [dict exists $keep $line]
      incr kept $write
    }
    if {$write} {
      puts $out $line
    }
  }
  close $in
  close $out
  file delete $::env(OBJECTS_DIR)/6_eco_all.guide
  if {$kept != [dict size $keep]} {
    utl::error FLW 963 "ECO: guides for $kept of [dict size $keep] nets"
  }
}

# HELD DEF
# Every routed net outside keep becomes special, its wire replaced by special wires of the same
# shapes, so that the route moves only the nets in keep. A net with a non-default rule also holds
# its shapes grown by the rule's extra spacing. Run last: the block loses its regular wires.
proc eco_ndr_margin {swire rule layer x0 y0 x1 y1} {
  if {[$layer getType] ne "ROUTING"} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  set grow [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
  if {$grow <= 0} {
    return 0
  }
  odb::dbSBox_create $swire $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
    [expr {$x1 + $grow}] [expr {$y1 + $grow}] NONE
  return 1
}

proc eco_write_held_def {block keep path} {
  set shapes 0
  set grown 0
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $keep [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set rule [$net getNonDefaultRule]
    foreach item [eco_wire_shapes $wire] {
      lassign $item kind object x0 y0 x1 y1
      if {$kind eq "via"} {
        set box [$object getBBox]
        set dx [expr {$x0 - [$box xMin]}]
        set dy [expr {$y0 - [$box yMin]}]
        odb::dbSBox_create $swire $object $dx $dy NONE
        if {$rule ne "NULL"} {
          foreach metal [$object getBoxes] {
            incr grown [eco_ndr_margin $swire $rule [$metal getTechLayer] [expr {[$metal xMin] + $dx}] \
              [expr {[$metal yMin] + $dy}] [expr {[$metal xMax] + $dx}] [expr {[$metal yMax] + $dy}]]
          }
        }
      } else {
        odb::dbSBox_create $swire $object $x0 $y0 $x1 $y1 NONE
        if {$rule ne "NULL"} {
          incr grown [eco_ndr_margin $swire $rule $object $x0 $y0 $x1 $y1]
        }
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
    $net clearGuides
    $net setSpecial
    foreach iterm [$net getITerms] {
      $iterm setSpecial
    }
    foreach bterm [$net getBTerms] {
      $bterm setSpecial
    }
    incr held
  }
  puts "ECO: $held routed nets held as special, $shapes shapes, $grown grown by a non-default rule"
  write_def $path
}
