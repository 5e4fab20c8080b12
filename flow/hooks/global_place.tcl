# synchronizer stages beside the nearest register of their clock
# The placer pulls a reset synchronizer toward its asynchronous pin: u_ring_reset_sync.stage1 stood at the west
# edge, 100 um from the rest of ring_clk's leaves, and its clock pin's slew was 96.8 ps on top-10b. With the first
# stage put at the second, rel-2 placed both at x 8 um, beside the ring_rst_n pin, while every other ring_clk
# register sat at x 104 to 113 um; the tree's leaf buffers stayed with the cloud, and both clock pins had 79.1 ps
# of slew at sign-off (bound 60 ps). Both stages now go to the nearest register on the same clock net that is not
# a synchronizer stage, where the tree puts a leaf buffer anyway; detailed placement legalizes them.
set block [ord::get_db_block]
proc aoe_sync_stage { inst } {
  regexp {_sync\.(stage1|q|reset_n)(\$.*)?$} [$inst getName]
}
foreach first [$block getInsts] {
  if { ![regexp {^(.*_sync)\.stage1(\$.*)?$} [$first getName] -> sync] } {
    continue
  }
  set stages [list $first]
  foreach second [$block getInsts] {
    set name [$second getName]
    if { [string first "$sync.q" $name] == 0 || [string first "$sync.reset_n" $name] == 0 } {
      lappend stages $second
      break
    }
  }
  set clock_pin [[lindex $stages end] findITerm CLK]
  if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
    utl::error FLW 922 "$sync: no clock net on its last stage"
  }
  lassign [[lindex $stages end] getLocation] x y
  set nearest ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [aoe_sync_stage $inst] } {
      continue
    }
    if { [[$inst getMaster] findMTerm CLK] eq "NULL" } {
      continue
    }
    lassign [$inst getLocation] other_x other_y
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if { $nearest eq "" } {
    utl::error FLW 923 "$sync: no other register on [[$clock_pin getNet] getName]"
  }
  lassign [$nearest getLocation] x y
  foreach stage $stages {
    $stage setLocation $x $y
  }
  puts [format "%s: %d stages moved %.1f um to %s" $sync [llength $stages] \
    [expr { double($nearest_distance) / [$block getDbUnitsPerMicron] }] [$nearest getName]]
}

# chains stitched by location, once every flop has one; the chain lists go to the build folder
set ::scan_level $::env(AOE_LEVEL)
set ::scan_chains_file $::env(AOE_BUILD)/aoe_$::scan_level/scan_chains.json
set ::scan_partition_chains $::env(AOE_BUILD)/aoe_slice/scan_chains.json
set stitch $::env(AOE_ROOT)/flow/scan/scan_stitch.tcl
if { [file exists $stitch] } {
  source $stitch
} else {
  utl::warn FLW 921 "$stitch is missing: chains stay unstitched"
}


# placed-design checks that stop the flow
source $::env(AOE_ROOT)/flow/hooks/place_checks.tcl
