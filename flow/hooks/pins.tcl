# signal pins matching the patterns, in pattern order, each taken once
proc aoe_signal_pins { patterns } {
  global aoe_pins_taken
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if { [$bterm getSigType] ne "SIGNAL" || [info exists aoe_pins_taken($name)] } {
        continue
      }
      if { [string match $pattern $name] } {
        lappend matched $name
      }
    }
    foreach name [lsort -command aoe_compare_bits $matched] {
      set aoe_pins_taken($name) 1
      lappend names $name
    }
  }
  return $names
}

# the same pins with each bus spread evenly over the whole span: pins sorted by their place within their
# own bus, as a fraction of its width, so that the bits of one bus stand among the bits of the others
proc aoe_spread_buses { names } {
  set buses {}
  foreach name $names {
    regexp {^(.*?)(?:\[\d+\])?$} $name -> bus
    dict lappend buses $bus $name
  }
  set keyed {}
  set order 0
  dict for {bus members} $buses {
    set count [llength $members]
    set index 0
    foreach name $members {
      lappend keyed [list [expr { ($index + 0.5) / $count }] [incr order] $name]
      incr index
    }
  }
  return [lmap item [lsort -real -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# bus by bus in netlist order, bits ascending
proc aoe_compare_bits { a b } {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> bus_a bit_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> bus_b bit_b
  if { $bus_a ne $bus_b } {
    return [expr { [aoe_bus_rank $bus_a] - [aoe_bus_rank $bus_b] }]
  }
  return [expr { ($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b) }]
}

proc aoe_bus_rank { bus } {
  global aoe_bus_ranks
  if { ![info exists aoe_bus_ranks] } {
    set rank 0
    foreach bterm [[ord::get_db_block] getBTerms] {
      regexp {^(.*?)(?:\[\d+\])?$} [$bterm getName] -> name
      if { ![info exists aoe_bus_ranks($name)] } {
        set aoe_bus_ranks($name) [incr rank]
      }
    }
  }
  return $aoe_bus_ranks($bus)
}

# even spread over a span of one edge, in the order given, layers taken in turn, on their tracks;
# two pins of one layer closer than two tracks stop the flow, since the span is then too short
proc aoe_place_edge { edge from to layers names } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set count [llength $names]
  if { $count == 0 } {
    return
  }

  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr { $edge in {east west} ? [$grid getGridY] : [$grid getGridX] }]
    set origin($layer_name) [lindex $tracks 0]
    set step($layer_name) [expr { [lindex $tracks 1] - [lindex $tracks 0] }]
    set width($layer_name) [expr { double([$layer getWidth]) / $units }]
    set last($layer_name) -1000000
  }

  # tracks of each layer within the span, less those that a supply strap running to this edge
  # would short (aoe_pin_keepout: first strap, pitch and height of each strap pair, in um)
  global aoe_pin_keepout
  if { $to - $from < 0.5 } {
    set from [expr { $from - 0.25 }]
    set to [expr { $to + 0.25 }]
  }
  foreach layer_name $layers {
    set free($layer_name) {}
    set first [expr { int(ceil(($from * $units - $origin($layer_name)) / double($step($layer_name)))) }]
    set final [expr { int(floor(($to * $units - $origin($layer_name)) / double($step($layer_name)))) }]
    for { set track $first } { $track <= $final } { incr track } {
      set along [expr { double($origin($layer_name) + $track * $step($layer_name)) / $units }]
      if { [info exists aoe_pin_keepout($layer_name)] && $edge in {east west} } {
        lassign $aoe_pin_keepout($layer_name) strap strap_pitch strap_height
        set clear [expr { 2 * double($step($layer_name)) / $units }]
        set offset [expr { fmod($along - $strap + $clear, $strap_pitch) }]
        if { $offset < 0 } {
          set offset [expr { $offset + $strap_pitch }]
        }
        if { $offset < $strap_height + 2 * $clear } {
          continue
        }
      }
      lappend free($layer_name) $track
    }
  }

  # even spread over the span, each pin on the first free track of its layer from its target on
  set pitch [expr { ($to - $from) / double($count) }]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr { $index % [llength $layers] }]]
    set target [expr { round(($from + ($index + 0.5) * $pitch) * $units) }]
    set wanted [expr { max(round(double($target - $origin($layer_name)) / $step($layer_name)), $last($layer_name) + 2) }]
    set track ""
    foreach candidate $free($layer_name) {
      if { $candidate >= $wanted } {
        set track $candidate
        break
      }
    }
    if { $track eq "" } {
      utl::error FLW 901 "$edge edge, $from to $to um: no room for $name on $layer_name ($count pins)"
    }
    set last($layer_name) $track
    set along [expr { double($origin($layer_name) + $track * $step($layer_name)) / $units }]
    aoe_place_pin $name $layer_name $edge $along $width($layer_name)
    incr index
  }
  puts "placed $count pins on the $edge edge from $from to $to um on $layers"
}

proc aoe_place_pin { name layer edge along width } {
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set length 0.2
  switch $edge {
    east { set location [list [expr { double([$die xMax]) / $units }] $along] }
    west { set location [list [expr { double([$die xMin]) / $units }] $along] }
    north { set location [list $along [expr { double([$die yMax]) / $units }]] }
    south { set location [list $along [expr { double([$die yMin]) / $units }]] }
  }
  set size [expr { $edge in {east west} ? [list $length $width] : [list $width $length] }]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

proc aoe_check_pins_placed { } {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
      lappend loose [$bterm getName]
    }
  }
  if { [llength $loose] > 0 } {
    utl::error FLW 902 "pins with no place: [lrange $loose 0 9] ([llength $loose] in all)"
  }
}
