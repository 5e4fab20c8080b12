source $::env(SCRIPTS_DIR)/load.tcl
source $::env(AOE_ROOT)/flow/eco/eco_util.tcl
source $::env(AOE_ROOT)/flow/aoe_top/clock_util.tcl
file delete -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco.sdc

# routed database at the slow corner alone, on its own SPEF
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
log_cmd read_db $::env(AOE_ECO_SOURCE)
log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
log_cmd remove_fillers
log_cmd read_spef $::env(AOE_ECO_SPEF)
set ::clock_tree_built 1
log_cmd read_sdc $::env(AOE_SDC)
set_propagated_clock [all_clocks]
set snapshot [aoe_eco_snapshot $block]
log_cmd global_route -start_incremental

# The tree was trimmed to the partitions on placement estimates, which put its clock wires on M5.
# Routed, the wide gated branches run on M2 to M4 and come out later than the rest: on rel-7 the
# link write-data registers reached 629 ps on the extraction, 50 ps after their estimate, against
# the 595 ps that the clock may take to any flop. Each branch whose latest sink is over
# AOE_ECO_CLOCK_CEILING loses the trim stages that bring it under, its tap's stages first where
# every branch of the tap is over, then those ahead of its clock gate.
set ceiling $::env(AOE_ECO_CLOCK_CEILING)
set insertion [aoe_partition_insertion]
set partition_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "aoe_slice" } {
    lappend partition_pins [$inst getName]/clk
  }
}
puts [format "eco clock: partition flops at %.1f ps mean (%.1f inside), ceiling %.1f ps" \
  [expr { [aoe_mean_arrival $partition_pins] + $insertion }] $insertion $ceiling]

# trim stages straight ahead of an input pin, nearest first
proc aoe_trim_chain { iterm } {
  set chain {}
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" || ![string match clk_trim_* [[$driver getInst] getName]] } {
      return $chain
    }
    lappend chain [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
}

proc aoe_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# stages of a chain to take out for an excess in ps, and the time they gain, from the arrivals
proc aoe_trim_cut { input chain excess } {
  set pin "[[$input getInst] getName]/[[$input getMTerm] getName]"
  set gain 0.0
  set taken 0
  while { $excess - $gain > 0 && $taken < [llength $chain] } {
    set stage [lindex $chain $taken]
    set gain [expr { [aoe_arrival $pin] - [aoe_arrival "[$stage getName]/A"] }]
    incr taken
  }
  if { $excess - $gain > 0 } {
    utl::warn FLW 971 [format "%s stays %.1f ps over the ceiling with its %d trim stages out" $pin \
      [expr { $excess - $gain }] $taken]
  }
  list $taken $gain
}

# a trim stage out: its loads take the stage's input net
proc aoe_trim_remove { stage } {
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  set loads [aoe_loads $output]
  odb::dbInst_destroy $stage
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

proc aoe_latest { pins } {
  lindex [aoe_spread $pins] 1
}

# every cut is decided on the extraction before the netlist changes
set cuts {}
set gained [dict create]
set sink_gain [dict create]
proc aoe_gain { pins gain } {
  upvar sink_gain sink_gain
  foreach pin $pins {
    dict set sink_gain $pin [expr { ([dict exists $sink_gain $pin] ? [dict get $sink_gain $pin] : 0.0) + $gain }]
  }
}
foreach inst [$block getInsts] {
  if { ![string match clk_tap_* [$inst getName]] } {
    continue
  }
  set chain [aoe_trim_chain [$inst findITerm A]]
  set branches [aoe_branches [$inst getName]]
  if { [llength $chain] == 0 || [dict size $branches] == 0 } {
    continue
  }
  set excess [tcl::mathfunc::min {*}[lmap {gate members} $branches { expr { [aoe_latest $members] - $ceiling } }]]
  if { $excess <= 0 } {
    continue
  }
  lassign [aoe_trim_cut [$inst findITerm A] $chain $excess] taken gain
  lappend cuts {*}[lrange $chain 0 [expr { $taken - 1 }]]
  dict for {gate members} $branches {
    if { $gate ne "" } {
      dict set gained $gate $gain
    }
    aoe_gain $members $gain
  }
  puts [format "eco clock: %s %.1f ps over, %d of %d trim stages out, %.1f ps earlier" [$inst getName] \
    $excess $taken [llength $chain] $gain]
}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set members [aoe_tree_sinks [[$inst findITerm GCLK] getNet]]
  if { [llength $members] == 0 } {
    continue
  }
  set earlier [expr { [dict exists $gained [$inst getName]] ? [dict get $gained [$inst getName]] : 0.0 }]
  set excess [expr { [aoe_latest $members] - $earlier - $ceiling }]
  if { $excess <= 0 } {
    continue
  }
  set chain [aoe_trim_chain [$inst findITerm CLK]]
  if { [llength $chain] == 0 } {
    utl::warn FLW 972 [format "%s stays %.1f ps over the ceiling with no trim stage ahead of it" \
      [$inst getName] $excess]
    continue
  }
  lassign [aoe_trim_cut [$inst findITerm CLK] $chain $excess] taken gain
  lappend cuts {*}[lrange $chain 0 [expr { $taken - 1 }]]
  aoe_gain $members $gain
  puts [format "eco clock: %s %.1f ps over, %d of %d trim stages out, %.1f ps earlier" [$inst getName] \
    $excess $taken [llength $chain] $gain]
}

# A net of the tree whose far pins have slow edges is split: a copy of its buffer, on the same
# input, drives the half of the loads away from it. This is done for leaf nets with a clock pin over
# AOE_ECO_CLOCK_SLEW (the gated record-queue entries of rel-7 had 18 registers over 40 um on one
# BUFx12, 78 ps at the typical corner), and for the net above a leaf whose registers stay over the
# ceiling with the trim stages out, where the leaf buffer's input is over that slew (one net of
# rel-7 took 12 leaf buffers over 80 um to 170 ps, and its registers to 611 ps).
set slew_limit $::env(AOE_ECO_CLOCK_SLEW)
set splits [dict create]
proc aoe_tree_driver { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    return ""
  }
  return [$driver getInst]
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set name [get_full_name $pin]
  set net [$iterm getNet]
  set leaf [aoe_tree_driver $net]
  set slew [get_property $pin slew_max]
  if { $slew > $slew_limit } {
    if { $leaf eq "" } {
      utl::warn FLW 973 "$name: [format %.1f $slew] ps, not behind a buffer"
    } else {
      dict set splits [$net getName] $leaf
    }
  }
  set late [expr { [get_property $pin arrival_max_rise] - $ceiling }]
  if { [dict exists $sink_gain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] } {
    set late [expr { $late - [dict get $sink_gain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }]
  }
  if { $late <= 0 || $leaf eq "" } {
    continue
  }
  set parent_net [[$leaf findITerm A] getNet]
  set parent [aoe_tree_driver $parent_net]
  set leaf_slew [get_property [get_pins "[$leaf getName]/A"] slew_max]
  if { $parent ne "" && [string match clkbuf_* [$parent getName]] && $leaf_slew > $slew_limit } {
    dict set splits [$parent_net getName] $parent
  } else {
    dict set still_late [$leaf getName] [format %.1f $late]
  }
}
if { [info exists still_late] } {
  dict for {leaf late} $still_late {
    utl::warn FLW 972 "$leaf: registers stay up to $late ps over the ceiling, with nothing to split above"
  }
}

# the edits
foreach stage $cuts {
  aoe_trim_remove $stage
}
puts "eco clock: [llength $cuts] trim stages out"
set units [$block getDbUnitsPerMicron]
set split 0
dict for {name driver} $splits {
  set net [$block findNet $name]
  set sinks [aoe_loads $net]
  if { [llength $sinks] < 4 } {
    utl::warn FLW 970 "$name: [llength $sinks] loads, left as it is"
    continue
  }
  set points [lmap iterm $sinks { lassign [$iterm getAvgXY] found x y; list $iterm $x $y }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set points [lsort -integer -index $axis $points]
  set half [expr { [llength $points] / 2 }]
  lassign [$driver getLocation] driver_x driver_y
  set far ""
  foreach group [list [lrange $points 0 [expr { $half - 1 }]] [lrange $points $half end]] {
    set x [expr { round(double([::tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]]) / [llength $group]) }]
    set y [expr { round(double([::tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]]) / [llength $group]) }]
    set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    if { $far eq "" || $distance > [lindex $far 0] } {
      set far [list $distance $x $y $group]
    }
  }
  lassign $far distance x y group
  set copy_name clk_split_[incr split]
  set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block $copy_name]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach point $group {
    [lindex $point 0] disconnect
    [lindex $point 0] connect $copy_net
  }
  puts [format "eco clock: %s split, %d of %d sinks to %s at (%.1f, %.1f)" $name [llength $group] \
    [llength $sinks] $copy_name [expr { double($x) / $units }] [expr { double($y) / $units }]]
}
puts "eco clock: $split nets split"

# new cells legalized, changed nets routed globally
aoe_eco_settle $block $snapshot
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
