# four partitions two a side, every one with its pins toward the spine; in the spine the two
# completion macros at the north end and the nine merge macros in a row of mirrored pairs
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr { double([$core xMin]) / $units }]
set right [expr { double([$core xMax]) / $units }]
set bottom [expr { double([$core yMin]) / $units }]
set top [expr { double([$core yMax]) / $units }]
set channel $::env(AOE_CHANNEL)

proc aoe_instances { master_name } {
  lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } { continue }
    $inst getName
  }]
}

proc aoe_place { name x y orientation } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# the partitions' pins sit on the top's M4 and M6 tracks when their origin is on the 192 nm grid
proc aoe_snap_down { value step } {
  expr { floor($value / $step + 1e-6) * $step }
}

# partitions: even copies to the west in R0, odd copies to the east mirrored
set partitions [aoe_instances aoe_slice]
if { [llength $partitions] != 4 } {
  utl::error FLW 931 "expected 4 aoe_slice, found [llength $partitions]: $partitions"
}
set master [[$block findInst [lindex $partitions 0]] getMaster]
set master_slice $master
set width [expr { double([$master getWidth]) / $units }]
set height [expr { double([$master getHeight]) / $units }]
set south_y [aoe_snap_down [expr { $bottom + $channel }] 0.192]
set north_y [aoe_snap_down [expr { $top - $height }] 0.192]
set middle_channel [expr { $north_y - $south_y - $height }]
set spine_left [expr { $left + $width + $channel }]
set spine_right [expr { $right - $width - $channel }]
if { $middle_channel > $channel || $north_y < $south_y + $height } {
  utl::error FLW 932 "middle channel of $middle_channel um with partitions $height um high"
}
foreach name $partitions {
  regexp {(\d+)$} $name -> copy
  set y [expr { $copy < 2 ? $south_y : $north_y }]
  if { $copy % 2 == 0 } {
    aoe_place $name $left $y R0
  } else {
    aoe_place $name [expr { $right - $width }] $y MY
  }
}
puts "spine from $spine_left to $spine_right um, channels [expr { $south_y - $bottom }] and $middle_channel um"

# completion and merge macros by name
set completion {}
set merge {}
foreach name [aoe_instances fakeregfile_128x64] {
  if { [string match -nocase "*compl*" $name] || [string match -nocase "*cpl*" $name] } {
    lappend completion $name
  } else {
    lappend merge $name
  }
}
if { [llength $completion] != 2 || [llength $merge] != 9 } {
  utl::error FLW 933 "expected 2 completion and 9 merge macros, found $completion and $merge"
}
set master [[$block findInst [lindex $merge 0]] getMaster]
set width [expr { double([$master getWidth]) / $units }]
set height [expr { double([$master getHeight]) / $units }]

# completion pair back to back in the middle of the spine, below the north edge
set centre [expr { round(($spine_left + $spine_right) / 2 / 0.054) * 0.054 }]
set gap $::env(AOE_COMPLETION_GAP)
set y [aoe_snap_down [expr { $top - $gap - $height }] 0.048]
aoe_place [lindex $completion 0] [expr { $centre - $width }] $y R0
aoe_place [lindex $completion 1] $centre $y MY

# The link pins above the pair cannot drop through the macros, so they turn east and west in the
# gap above them, which the placer leaves to them. The blockage is soft, since the tap cells stand
# in the gap's rows.
set halo 1.0
lassign [lmap value [list [expr { $centre - $width - $halo }] [expr { $y + $height }] \
  [expr { $centre + $width + $halo }] $top] { expr { round($value * $units) } }] x1 y1 x2 y2
[odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setSoft
puts [format "completion pair at y %.3f, pin escape %.3f um above it" $y [expr { $top - $y - $height }]]

# merge row: pairs back to back with their pins outward, the odd one last; the gaps between the
# pairs take the pins of both neighbours
set gap [aoe_snap_down [expr { ($spine_right - $spine_left - 9 * $width) / 4 }] 0.054]
set y [aoe_snap_down [expr { $bottom + $::env(AOE_MERGE_ROW) }] 0.048]
set x [expr { ceil($spine_left / 0.054 - 1e-6) * 0.054 }]
set index 0
foreach name $merge {
  if { $index % 2 == 0 } {
    aoe_place $name $x $y R0
  } else {
    aoe_place $name $x $y MY
    set x [expr { $x + $gap }]
  }
  set x [expr { $x + $width }]
  incr index
}
puts "merge row at $y um, gaps of $gap um between the pairs"

# the channels beside the partitions carry the trunk and the partitions' wires to the spine; logic
# that the placer spreads into them must cross a channel whose partition blocks M2 to M6, so the
# global placer is kept out of them by soft blockages (buffers of the tree and of the repairs may
# still stand there). The channels beside the spine stay open for the partitions' pins, and the
# west end of the middle channel stays open for the ring and scan pins there.
set partition_width [expr { double([$master_slice getWidth]) / $units }]
set partition_height [expr { double([$master_slice getHeight]) / $units }]
set middle_bottom [expr { $south_y + $partition_height }]
set pin_end [expr { $left + 12 }]
set channels [list \
  [list $left $bottom [expr { $left + $partition_width }] $south_y] \
  [list [expr { $right - $partition_width }] $bottom $right $south_y] \
  [list $pin_end $middle_bottom [expr { $left + $partition_width }] $north_y] \
  [list [expr { $right - $partition_width }] $middle_bottom $right $north_y]]
foreach box $channels {
  lassign [lmap value $box { expr { round($value * $units) } }] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
  puts [format "soft placement blockage %.3f %.3f %.3f %.3f" {*}$box]
}
