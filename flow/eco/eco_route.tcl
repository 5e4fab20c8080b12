source $::env(SCRIPTS_DIR)/load.tcl
source $::env(AOE_ROOT)/flow/eco/eco_util.tcl

set eco_start [clock seconds]
proc aoe_eco_step { label } {
  puts [format "eco route: %s, %.1f min" $label [expr { ([clock seconds] - $::eco_start) / 60.0 }]]
}

log_cmd read_db $::env(RESULTS_DIR)/5_4_eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# pins of the nets to route, 50 nm around, in buckets of 2 um
set unrouted {}
set reach 50
set bucket_size 2000
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] ne "NULL" || [$net getTermCount] < 2 } {
    continue
  }
  lappend unrouted $net
  set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
  lappend boxes {*}[lmap bterm [$net getBTerms] { $bterm getBBox }]
  foreach box $boxes {
    set pin [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
      [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
    lassign $pin x1 y1 x2 y2
    for { set i [expr { $x1 / $bucket_size }] } { $i <= $x2 / $bucket_size } { incr i } {
      for { set j [expr { $y1 / $bucket_size }] } { $j <= $y2 / $bucket_size } { incr j } {
        lappend pins($i,$j) $pin
      }
    }
  }
}

proc aoe_eco_near_pin { shapes } {
  upvar pins pins bucket_size bucket_size
  foreach shape $shapes {
    switch -- [lindex $shape 0] {
      M1 - M2 {
        lassign $shape layer x1 y1 x2 y2
      }
      via {
        if { [lindex $shape 1] ni {VIA12 VIA23} } {
          continue
        }
        lassign $shape kind via_name x1 y1
        set x2 $x1
        set y2 $y1
      }
      default {
        continue
      }
    }
    for { set i [expr { $x1 / $bucket_size }] } { $i <= $x2 / $bucket_size } { incr i } {
      for { set j [expr { $y1 / $bucket_size }] } { $j <= $y2 / $bucket_size } { incr j } {
        if { ![info exists pins($i,$j)] } {
          continue
        }
        foreach pin $pins($i,$j) {
          lassign $pin px1 py1 px2 py2
          if { $x1 <= $px2 && $x2 >= $px1 && $y1 <= $py2 && $y2 >= $py1 } {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# guides of the nets to route, by layer, 300 nm around, in the same buckets
set guide_reach 300
foreach net $unrouted {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set x1 [expr { [$box xMin] - $guide_reach }]
    set y1 [expr { [$box yMin] - $guide_reach }]
    set x2 [expr { [$box xMax] + $guide_reach }]
    set y2 [expr { [$box yMax] + $guide_reach }]
    odb::delete_Rect $box
    for { set i [expr { $x1 / $bucket_size }] } { $i <= $x2 / $bucket_size } { incr i } {
      for { set j [expr { $y1 / $bucket_size }] } { $j <= $y2 / $bucket_size } { incr j } {
        lappend guide_boxes($layer,$i,$j) [list $x1 $y1 $x2 $y2]
      }
    }
  }
}

proc aoe_eco_in_guides { shapes } {
  upvar guide_boxes guide_boxes bucket_size bucket_size
  foreach shape $shapes {
    if { [lindex $shape 0] eq "via" } {
      continue
    }
    lassign $shape layer x1 y1 x2 y2
    for { set i [expr { $x1 / $bucket_size }] } { $i <= $x2 / $bucket_size } { incr i } {
      for { set j [expr { $y1 / $bucket_size }] } { $j <= $y2 / $bucket_size } { incr j } {
        if { ![info exists guide_boxes($layer,$i,$j)] } {
          continue
        }
        foreach box $guide_boxes($layer,$i,$j) {
          lassign $box gx1 gy1 gx2 gy2
          if { $x1 <= $gx2 && $x2 >= $gx1 && $y1 <= $gy2 && $y2 >= $gy1 } {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# A routed net handed to the detailed router as it is gets loaded into every worker and checked
# there, so the first pass costs as much as a full route (20 minutes at four threads on slice-5),
# and the repair passes may rip it up. A net that kept its wire therefore goes to the router as
# special wiring of the same shapes, a fixed obstacle, with its guides set aside; its own wire is
# detached meanwhile, because the router's write-back destroys the wire of every net, special or
# not. Nets with M1, M2 or a V1 or V2 cut within reach of a pin to be routed stay routable: with
# every net held, 153 of the 212 M2 and M3 violations of slice-5's first pass sat at a pin of a
# rerouted net, where only that net could give way. Nets with a wire inside a guide of a net to be
# routed stay routable too: in rel-7's partition a new M5 wire ended beside a held one, and sign-off
# found three end-of-line keep-out markers there where the router had reported none. With those nets
# routable, sign-off still found six markers elsewhere that the router had not reported, so
# AOE_ECO_HOLD=0 holds no net, and the router checks every wire at the cost of a full first pass.
set hold_nets [expr { [info exists ::env(AOE_ECO_HOLD)] ? $::env(AOE_ECO_HOLD) : 1 }]
set held {}
set near {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire eq "NULL" } {
    continue
  }
  set shapes [aoe_eco_shapes $net]
  if { !$hold_nets || [aoe_eco_near_pin $shapes] || [aoe_eco_in_guides $shapes] } {
    lappend near [list $net [zlib crc32 $shapes]]
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if { [lindex $shape 0] eq "via" } {
      lassign $shape kind via_name x y
      set via [$tech findVia $via_name]
      if { $via eq "NULL" } {
        set via [$block findVia $via_name]
      }
      odb::dbSBox_create $swire $via $x $y COREWIRE
    } else {
      lassign $shape layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 COREWIRE
    }
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    odb::delete_Rect $box
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  lappend held [list $net $wire [zlib crc32 $shapes] $guides]
}
aoe_eco_step "[llength $held] nets held, [llength $near] left to the router, [llength $unrouted] to route"

# With the held nets special, the router's write-back crashed in dbITerm::setAccessPoint on the
# access points that the database already held. The catalog is cleared first, and the router
# builds it again.
set top_index -1
set masters [dict create]
foreach inst [$block getInsts] {
  set top_index [expr { max($top_index, [$inst getPinAccessIdx]) }]
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  $inst setPinAccessIdx -1
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for { set index 0 } { $index <= $top_index } { incr index } {
        $mpin clearPinAccess $index
      }
    }
  }
}
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}

# Detailed route: one pass over the die in the router's incremental mode, which routes the nets
# without a wire and keeps the others, then the router's own repair passes (its schedule from the
# fourth pass on), which visit only the tiles that have violations once there are few. Every pass
# takes the repair passes' costs, eight tries a worker and workers of 14 gcells instead of 7. A
# worker keeps its result until its batch, a quarter of the die, is done: with 7 gcells the first
# pass held 8 GB after a fifth of slice-5, with 14 it peaked at 5.1 GB.
set violations 0
if { [llength $unrouted] > 0 } {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  log_cmd detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt \
    -verbose 1 {*}$arguments
  drt::step_dr 14 0 8 8 32 16 0.95 3 1
  aoe_eco_step "first pass, [detailed_route_num_drvs] violations"
  set passes {
    {0 8 32 16} {-1 8 32 16} {-2 8 32 16} {-3 8 32 16} {-4 8 32 16} {-5 8 32 16} {-6 8 32 16}
    {0 16 32 24} {-1 16 32 24} {-2 16 32 24} {-3 16 32 24} {-4 16 32 24} {-5 16 32 32} {-6 16 32 32}
  }
  foreach pass $passes {
    if { [detailed_route_num_drvs] == 0 } {
      break
    }
    lassign $pass offset shape_cost marker_cost fixed_cost
    drt::step_dr 14 $offset 8 $shape_cost $marker_cost $fixed_cost 0.95 0 0
    aoe_eco_step "repair pass, [detailed_route_num_drvs] violations"
  }
  set violations [detailed_route_num_drvs]
  drt::step_end
}

# held nets back as they were
set moved 0
foreach item $held {
  lassign $item net wire checksum guides
  $net destroySWires
  $net clearSpecial
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer corners congested jumper to_term
    set box [odb::new_Rect {*}$corners]
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    odb::delete_Rect $box
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
  if { [zlib crc32 [aoe_eco_shapes $net]] != $checksum } {
    incr moved
  }
}

# nets near the pins that the router moved
set rerouted 0
foreach item $near {
  lassign $item net checksum
  if { [zlib crc32 [aoe_eco_shapes $net]] != $checksum } {
    incr rerouted
  }
}

# wires against the source's, whose checksums the repair left on the nets
set changed 0
set same 0
set new 0
foreach net [$block getNets] {
  set property [odb::dbStringProperty_find $net aoe_eco_wire]
  if { $property eq "NULL" } {
    if { ![$net isSpecial] } {
      incr new
    }
    continue
  }
  if { [zlib crc32 [aoe_eco_shapes $net]] == [$property getValue] } {
    incr same
  } else {
    incr changed
  }
  odb::dbProperty_destroy $property
}
set open 0
foreach net $unrouted {
  if { [$net getWire] eq "NULL" } {
    incr open
  }
}
puts "eco route: [llength $unrouted] nets routed ($open left open), $violations violations;\
  against the source, $same nets kept their wires and $changed changed, $new nets are new;\
  $moved held nets moved in the route, $rerouted of [llength $near] nets near the pins rerouted"

# fill and write
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco.sdc $::env(RESULTS_DIR)/5_route.sdc
aoe_eco_step "written"

if { $violations > 0 || $open > 0 || $moved > 0 } {
  utl::error FLW 964 "ECO route not clean: $violations violations, $open nets open,\
    $moved held nets moved"
}
