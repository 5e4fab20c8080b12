# synchronizer first stages beside their second stage
# The placer pulls a reset synchronizer's first stage to its asynchronous pin (u_ring_reset_sync.stage1 stood
# at the west edge, 100 um from the rest of ring_clk's leaves, and its clock pin's slew was 96.8 ps on top-10b).
set block [ord::get_db_block]
foreach first [$block getInsts] {
  if { ![regexp {^(.*_sync)\.stage1(\$.*)?$} [$first getName] -> sync] } {
    continue
  }
  foreach second [$block getInsts] {
    set name [$second getName]
    if { [string first "$sync.q" $name] == 0 || [string first "$sync.reset_n" $name] == 0 } {
      lassign [$second getLocation] x y
      $first setLocation $x $y
      break
    }
  }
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
