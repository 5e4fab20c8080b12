proc aoe_eco_timing { label } {
  foreach corner $::env(CORNERS) {
    puts [format "eco %s, %s: worst setup %.1f ps, worst hold %.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  puts "eco $label: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations"
}

# shapes of a net's wire, in a fixed order
proc aoe_eco_shapes { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc aoe_eco_terms { net } {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

proc aoe_eco_cell { inst } {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# outline, pin shapes and routing obstructions of a master; implant layers (the Vt marker) left out
proc aoe_eco_footprint { master } {
  set shapes [list [list size [$master getWidth] [$master getHeight]]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [aoe_eco_box [$mterm getName] $box]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer eq "NULL" || [$layer getType] in {ROUTING CUT} } {
      lappend shapes [aoe_eco_box obstruction $box]
    }
  }
  return [lsort $shapes]
}

proc aoe_eco_box { owner box } {
  set layer [$box getTechLayer]
  if { $layer eq "NULL" } {
    set name via:[[$box getTechVia] getName]
  } else {
    set name [$layer getName]
  }
  return [list $owner $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# every instance's master, place and orientation, every net's pins and wire checksum
proc aoe_eco_layout { block } {
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] [list [aoe_eco_terms $net] [zlib crc32 [aoe_eco_shapes $net]]]
  }
  return [list $insts $nets]
}

# Compares the block with a state from aoe_eco_layout and stops with FLW-0967 on any instance that
# moved, turned or took a master of another footprint, and on any net whose pins or wire changed.
proc aoe_eco_check_layout { block layout } {
  lassign $layout insts nets
  set db [$block getDb]
  set footprints [dict create]
  set faults {}
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $insts $name] } {
      lappend faults "instance $name is new"
      continue
    }
    lassign [dict get $insts $name] master location orient status
    dict unset insts $name
    if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient
         || [$inst getPlacementStatus] ne $status } {
      lappend faults "instance $name moved from $location $orient $status\
        to [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    }
    set new_master [[$inst getMaster] getName]
    if { $new_master eq $master } {
      continue
    }
    incr swapped
    foreach cell [list $master $new_master] {
      if { ![dict exists $footprints $cell] } {
        dict set footprints $cell [aoe_eco_footprint [$db findMaster $cell]]
      }
    }
    if { [dict get $footprints $master] ne [dict get $footprints $new_master] } {
      lappend faults "instance $name went from $master to $new_master, another footprint"
    }
  }
  foreach name [dict keys $insts] {
    lappend faults "instance $name is gone"
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if { ![dict exists $nets $name] } {
      lappend faults "net $name is new"
      continue
    }
    lassign [dict get $nets $name] terms checksum
    dict unset nets $name
    if { [aoe_eco_terms $net] ne $terms } {
      lappend faults "net $name changed its pins"
    }
    if { [zlib crc32 [aoe_eco_shapes $net]] != $checksum } {
      lappend faults "net $name changed its wire"
    }
  }
  foreach name [dict keys $nets] {
    lappend faults "net $name is gone"
  }
  foreach fault [lrange $faults 0 19] {
    puts "eco check: $fault"
  }
  if { [llength $faults] > 0 } {
    utl::error FLW 967 "[llength $faults] layout changes besides Vt swaps"
  }
  puts "eco check: $swapped instances swapped, every place, footprint, pin and wire as before"
}

# State before an ECO's edits: {cells terms}, each instance's master, place and orientation and each
# net's pins; each net's wire checksum stays on the net (aoe_eco_wire) for the route's comparison.
proc aoe_eco_snapshot { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [aoe_eco_cell $inst]
  }
  set terms [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set terms [$net getName] [aoe_eco_terms $net]
      odb::dbStringProperty_create $net aoe_eco_wire [zlib crc32 [aoe_eco_shapes $net]]
    }
  }
  return [list $cells $terms]
}

# After the edits, inside global_route -start_incremental: legalizes the new and resized cells with
# every other cell locked, takes the wire off each net that must be routed again and routes them
# globally. Nets routed again: new nets, nets whose pins changed, the nets of new, moved or resized
# cells, and nets that lost their wire (on slice-5 the hold repair left one net with its pins as
# before but no wire). Returns their number; stops with FLW-0963 on one without a global route.
proc aoe_eco_settle { block snapshot } {
  lassign $snapshot cells terms
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
         && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set dirty [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $cells $name] && [dict get $cells $name] eq [aoe_eco_cell $inst] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set dirty [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net isSpecial] } {
      continue
    }
    if { ![dict exists $terms $name] || [dict get $terms $name] ne [aoe_eco_terms $net]
         || ([$net getWire] eq "NULL" && [$net getTermCount] > 1) } {
      dict set dirty $name $net
    }
  }
  dict for {name net} $dirty {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  log_cmd global_route -end_incremental
  dict for {name net} $dirty {
    if { [$net getTermCount] > 1 && [llength [$net getGuides]] == 0 } {
      utl::error FLW 963 "net $name has no global route after the ECO"
    }
  }
  puts "eco: [dict size $dirty] nets to route again"
  return [dict size $dirty]
}
