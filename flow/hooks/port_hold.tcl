# Hold of the paths from input ports, as sign-off times them, and a repair by delay cells.
#
# The SDC gives each input an input delay against the register whose clock arrival lies nearest the
# mean (/opt/signoff/sdc.tcl, at_mean_arrival). Sign-off picks that register afresh in each one-corner
# session on the extracted layout. The flow picks it once, when the tree's repair reads the SDC on
# placement estimates, and its written SDC carries that pin through global route, detailed route and
# the final report, where its arrival no longer lies at the mean; a session with several corners
# also picks one pin for all of them. The procedures below measure, at each corner of the session,
# how much later the session's reference pin is clocked than the register that a one-corner session
# would pick, and judge each input path with that offset, so that a slack here stands for sign-off's
# on the same parasitics.
#
# The tool's hold repair (repair_timing -hold) keeps one margin on every endpoint (HOLD_SLACK_MARGIN,
# 10 ps), against the session's reference pin, and the stage's last legalization and incremental route
# follow it unchecked. On rel-4's and rel-5's tops the input paths lost up to 17.0 ps of hold from the
# global route to the routed layout's extraction (runs/closure.rst, rel-6), more than that margin;
# aoe_port_hold_repair runs after every other step of the stage and gives them a margin of their own,
# and only them.
#
# AOE_PORT_HOLD_GROUPS: pairs of an input-port pattern and its clock.

source /opt/signoff/sdc.tcl

# the reference pin of the session's input delays on CLOCK, read back from the constraints as they
# stand (write_sdc), or "" where the inputs have none
proc aoe_port_hold_reference { clock } {
  close [file tempfile path]
  write_sdc $path
  set found ""
  set stream [open $path]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^set_input_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
            $line -> name pin] && $name eq $clock } {
      set found $pin
      break
    }
  }
  close $stream
  file delete $path
  return $found
}

# {corner offset_ps}: the early arrival of the session's reference pin on CLOCK minus that of the
# register that a one-corner session picks at that corner (the rising clock pin nearest the mean)
proc aoe_port_hold_offsets { clock } {
  set reference [aoe_port_hold_reference $clock]
  lassign [::clock_arrival::measure $clock] name pins means
  if { ![dict size $means] } {
    utl::error FLW 975 "port hold: $clock has no propagated arrivals"
  }
  set best [dict create]
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { ![dict exists $rising $name] } {
      continue
    }
    dict for {corner time} [dict get $rising $name] {
      set off [expr { abs($time - [dict get $means $corner]) }]
      if { ![dict exists $best $corner] || $off < [lindex [dict get $best $corner] 0] } {
        dict set best $corner [list $off $pin]
      }
    }
  }
  set offsets [dict create]
  if { $reference eq "" } {
    # inputs without a reference pin count from the clock's edge, as sign-off's would
    dict for {corner mean} $means {
      dict set offsets $corner 0.0
    }
    puts "port hold: $name has no reference pin in the session's constraints"
    return $offsets
  }
  set reference_pin [get_pins -quiet $reference]
  if { [llength $reference_pin] != 1 } {
    utl::error FLW 971 "port hold: reference pin $reference not found"
  }
  set session [::clock_arrival::edges [lindex [$reference_pin vertices] 0] rise min]
  dict for {corner choice} $best {
    set chosen [::clock_arrival::edges [lindex [[lindex $choice 1] vertices] 0] rise min]
    set key [list $name $corner rise]
    if { ![dict exists $session $key] || ![dict exists $chosen $key] } {
      utl::error FLW 973 "port hold: no early arrival of $name at $corner on the reference pins"
    }
    set offset [expr { ([dict get $session $key] - [dict get $chosen $key]) * 1e12 }]
    dict set offsets $corner $offset
    puts [format "port hold: %s at %s: session reference %s, one-corner choice %s, offset %+.2f ps" \
      $name $corner $reference [get_full_name [lindex $choice 1]] $offset]
  }
  return $offsets
}

# {pattern {ports offsets}} for each group of AOE_PORT_HOLD_GROUPS (none where it is unset); offsets
# are measured once a clock
proc aoe_port_hold_groups {} {
  set groups [dict create]
  set clock_offsets [dict create]
  if { ![info exists ::env(AOE_PORT_HOLD_GROUPS)] } {
    return $groups
  }
  foreach {pattern clock} $::env(AOE_PORT_HOLD_GROUPS) {
    set ports [get_ports -quiet -filter "direction == input" $pattern]
    if { [llength $ports] == 0 } {
      utl::error FLW 972 "port hold: no input port matches $pattern"
    }
    if { ![dict exists $clock_offsets $clock] } {
      dict set clock_offsets $clock [aoe_port_hold_offsets $clock]
    }
    dict set groups $pattern [list $ports [dict get $clock_offsets $clock]]
  }
  return $groups
}

# The pins before which a delay on this path from a port could go, in the order tried: the endpoint,
# which delays every path into it at once (a gate there may join several ports, as an OR4 of four
# link_req_hdr bits before u_ingress.entry_lane does), then each load pin after the port's first cell
# (the port's buffer stays its first cell), nearest the port first, which delay fewer paths.
proc aoe_port_hold_points { path_end } {
  set forward {}
  foreach pin [[$path_end path] pins] {
    set forward [linsert $forward 0 $pin]
    if { [$pin is_top_level_port] } {
      break
    }
  }
  set points [list [lindex $forward end]]
  for { set index 3 } { $index < [llength $forward] - 1 } { incr index 2 } {
    lappend points [lindex $forward $index]
  }
  return $points
}

# {endpoint {slack_ps corner startpoint pin pattern points}}: the worst hold slack from the groups'
# ports at each endpoint below LIMIT (ps), over the corners, each counted as sign-off would (session
# slack minus the offset of the port's clock), and the pins before which its delay could go
proc aoe_port_hold_slacks { groups limit } {
  set found [dict create]
  dict for {pattern group} $groups {
    lassign $group ports offsets
    dict for {corner offset} $offsets {
      foreach path_end [find_timing_paths -path_delay min -from $ports -corner $corner \
                          -slack_max [expr { $limit + $offset }] -group_path_count 1000000 \
                          -endpoint_path_count 1] {
        set slack [expr { [$path_end slack] * 1e12 - $offset }]
        set pin [$path_end pin]
        set endpoint [get_full_name $pin]
        if { ![dict exists $found $endpoint] || $slack < [lindex [dict get $found $endpoint] 0] } {
          dict set found $endpoint [list $slack $corner \
            [get_full_name [get_property $path_end startpoint]] $pin $pattern \
            [aoe_port_hold_points $path_end]]
        }
      }
    }
  }
  return $found
}

# the worst hold slack (ps) at one endpoint pin over its few worst paths at each corner, a path from a
# port of the group PATTERN counted as sign-off would; with no group, the pin's worst hold slack in
# the session
proc aoe_port_hold_at { groups pattern pin } {
  if { $pattern eq "" } {
    # the property is in the session's unit, ps
    set slack [get_property $pin slack_min]
    if { ![string is double -strict $slack] } {
      return 1e30
    }
    return $slack
  }
  set worst 1e30
  lassign [dict get $groups $pattern] ports offsets
  dict for {corner offset} $offsets {
    # the few worst paths into the pin, those from a port of the group with the group's offset
    foreach path_end [find_timing_paths -path_delay min -to $pin -corner $corner \
                        -group_path_count 8 -endpoint_path_count 8] {
      set slack [expr { [$path_end slack] * 1e12 }]
      set start [get_property $path_end startpoint]
      if { [$start is_top_level_port] && [string match $pattern [get_full_name $start]] } {
        set slack [expr { $slack - $offset }]
      }
      set worst [expr { min($worst, $slack) }]
    }
  }
  return $worst
}

# the worst setup slack at a pin, in ps (the property's unit in the session)
proc aoe_port_hold_setup { pin } {
  set setup [get_property $pin slack_max]
  if { ![string is double -strict $setup] } {
    return 1e30
  }
  return $setup
}

# The ten worst hold slacks of each port group at each corner, as sign-off counts them.
proc aoe_port_hold_table { groups label { stream stdout } } {
  dict for {pattern group} $groups {
    lassign $group ports offsets
    dict for {corner offset} $offsets {
      puts $stream [format "port hold %s: %s at %s, ten worst in ps as sign-off counts them (offset %+.2f):" \
        $label $pattern $corner $offset]
      foreach path_end [find_timing_paths -path_delay min -from $ports -corner $corner \
                          -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        puts $stream [format "  %8.2f  %-28s %s" [expr { [$path_end slack] * 1e12 - $offset }] \
          [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
      }
    }
  }
}

# One pass over MISSES (as aoe_port_hold_slacks gives them; a miss with no group is judged on all the
# paths into its endpoint): a delay cell before each miss's point, the first of its points with setup
# slack above SETUP_MARGIN plus GUARD, one cell for all the misses that share a point, the smallest of
# CELLS that brings them to MARGIN, or the largest that keeps the point's setup slack above
# SETUP_MARGIN. A miss without such a point gets none. Returns the inserted cells. The session needs a
# detailed placement before the first call, since the inserted cell is legalized at once.
proc aoe_port_hold_insert { groups misses margin setup_margin guard cells prefix } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points [dict create]
  dict for {endpoint miss} $misses {
    lassign $miss slack corner startpoint pin pattern candidates
    set point ""
    foreach candidate $candidates {
      if { [aoe_port_hold_setup $candidate] >= $setup_margin + $guard } {
        set point $candidate
        break
      }
    }
    if { $point eq "" } {
      puts [format "port hold: %s left at %.2f ps, setup slack under %.1f ps at each of its %d points" \
        $endpoint $slack [expr { $setup_margin + $guard }] [llength $candidates]]
      continue
    }
    set name [get_full_name $point]
    if { [dict exists $points $name] } {
      lassign [dict get $points $name] point pattern ends worst
      dict set points $name [list $point $pattern [linsert $ends end $pin] [expr { min($worst, $slack) }]]
    } else {
      dict set points $name [list $point $pattern [list $pin] $slack]
    }
  }
  set inserted {}
  dict for {name entry} $points {
    lassign $entry point pattern ends slack
    set box [[[sta::sta_to_db_pin $point] getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $point] \
                  -location [list $x $y] -buffer_name ${prefix} -net_name ${prefix}_net]
    set kept [lindex $cells 0]
    foreach cell [lrange $cells 1 end] {
      set hold 1e30
      foreach end $ends {
        set hold [expr { min($hold, [aoe_port_hold_at $groups $pattern $end]) }]
      }
      if { $hold >= $margin } {
        break
      }
      replace_cell $buffer $cell
      if { [aoe_port_hold_setup $point] < $setup_margin } {
        replace_cell $buffer $kept
        break
      }
      set kept $cell
    }
    set hold 1e30
    foreach end $ends {
      set hold [expr { min($hold, [aoe_port_hold_at $groups $pattern $end]) }]
    }
    puts [format "port hold: %s %s before %s for %d endpoints, %.2f ps to %.2f ps" [get_full_name $buffer] \
      $kept $name [llength $ends] $slack $hold]
    lappend inserted [sta::sta_to_db_inst $buffer]
  }
  return $inserted
}

# Repair at global route: rounds of insertion, legalization and incremental routing until every
# input path is at MARGIN as sign-off counts it, or has too little setup slack for a delay cell. Stops
# the stage (FLW-0974) if any is left below FLOOR.
proc aoe_port_hold_repair { margin floor rounds setup_margin cells } {
  set groups [aoe_port_hold_groups]
  aoe_port_hold_table $groups "before"
  set lib_cells [get_lib_cells $cells]
  unset_dont_use $lib_cells
  set total 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set misses [aoe_port_hold_slacks $groups $margin]
    puts "port hold: round $round, [dict size $misses] endpoints below $margin ps"
    if { [dict size $misses] == 0 } {
      break
    }
    # Only the new cells move: on rel-4's global route, a round that let the legalizer move the cells
    # around ~940 new ones cost paths that had been above the margin up to 11.6 ps.
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { [$inst getPlacementStatus] eq "PLACED" } {
        lappend placed $inst
      }
    }
    global_route -start_incremental
    set inserted [aoe_port_hold_insert $groups $misses $margin $setup_margin 5 $cells aoe_port_hold]
    set count [llength $inserted]
    foreach inst $placed {
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $placed {
      $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "port hold: round $round, $count delay cells"
    incr total $count
    if { $count == 0 } {
      break
    }
  }
  set_dont_use $lib_cells
  aoe_port_hold_table $groups "after"
  set left [aoe_port_hold_slacks $groups $margin]
  set below 0
  dict for {endpoint miss} $left {
    lassign $miss slack corner startpoint
    puts [format "port hold: %s left at %.2f ps at %s from %s" $endpoint $slack $corner $startpoint]
    if { $slack < $floor } {
      incr below
    }
  }
  puts "port hold: $total delay cells in all, [dict size $left] endpoints below $margin ps, $below below $floor ps"
  if { $below > 0 } {
    utl::error FLW 974 "port hold: $below input paths below $floor ps as sign-off counts them"
  }
}
