# Trim of the top's clock once the trees below the taps are built. pre_cts.tcl balances each tap
# to the partitions' flops with a constant latency for the tree that the builder will add below
# it, but the trees under the clock gates differ with the gates' fanout, and a top flop clocked
# early against a partition's flops asks for hold buffers on every path into the partition. The
# sinks are measured here (mean late arrival at the slow corner, placement parasitics), and early
# taps and gates get trim stages ahead of them. A clock gate whose branch comes out late (a wide
# spread of sinks gives a deeper tree than pre_cts.tcl's constant for its kind) is taken off its
# tap and hung on the tap's input, then trimmed up like the others; a tap that is late as a
# whole is reported and left as it is.
set block [ord::get_db_block]

source $::env(AOE_ROOT)/flow/aoe_top/clock_util.tcl
set insertion [aoe_partition_insertion]

set trim_step 20.0
set trim_cell BUFx2_ASAP7_75t_L

# one more buffer ahead of an instance, in the same place
proc aoe_trim_ahead { inst master { pin A } } {
  set block [ord::get_db_block]
  set input [$inst findITerm $pin]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  set name clk_trim_[incr ::aoe_trim_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $input connect $output
}

set taps {}
foreach inst [$block getInsts] {
  if { [string match clk_tap_* [$inst getName]] } {
    set sinks [aoe_tree_sinks [[$inst findITerm Y] getNet]]
    if { [llength $sinks] > 0 } {
      dict set taps [$inst getName] $sinks
    }
  }
}
set partition_pins [lmap inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "aoe_slice" } { continue }
  string cat [$inst getName] /clk
}]

read_sdc $::env(AOE_SDC)
set_propagated_clock [all_clocks]
set ::aoe_trim_count 0

# A late gate is moved ahead of its tap: a buffer of its own beside the driver of the first net
# above the tap that a trunk buffer drives, past the tap's delay stages, feeds its clock pin, and
# the clock buffers that fed only that gate are removed. Hung straight on a delay stage or on the
# trunk node, the long wire to the gate made the node and every tap on it later (by about 25 ps).
# The gate then sits the tap, its tree and the delay stages earlier (the link write-data gate of
# top-14 has 591 registers over 75 by 68 um), and the trim stages below bring it back to the
# partitions.
proc aoe_trunk_net { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^BUFx[24]_} [[$driver getMaster] getName]] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc aoe_remove_dangling { net stop } {
  set block [ord::get_db_block]
  while { $net ne "NULL" && [$net getName] ne $stop } {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } elseif { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::aoe_removed_count
    set net $upstream
  }
}

set ::aoe_bypassed {}
set ::aoe_removed_count 0
set ::aoe_bypass_count 0
set bypass_cell BUFx12f_ASAP7_75t_L
estimate_parasitics -placement
set target [expr { [aoe_mean_arrival $partition_pins] + $insertion }]
dict for {name sinks} $taps {
  set tap [$block findInst $name]
  set input_net [aoe_trunk_net [[$tap findITerm A] getNet]]
  dict for {gate members} [aoe_branches $name] {
    if { $gate eq "" } {
      continue
    }
    set late [expr { [aoe_mean_arrival $members] - $target }]
    if { $late <= $trim_step / 2 } {
      continue
    }
    set clock_pin [[$block findInst $gate] findITerm CLK]
    set old_net [$clock_pin getNet]
    set driver_pin [$input_net getFirstOutput]
    if { $driver_pin eq "NULL" } {
      utl::error FLW 966 "[$input_net getName] has no driving cell for the bypass of $gate"
    }
    lassign [[$driver_pin getInst] getLocation] x y
    set bypass_name clk_bypass_[incr ::aoe_bypass_count]
    set bypass [odb::dbInst_create $block [[ord::get_db] findMaster $bypass_cell] $bypass_name]
    $bypass setLocation $x $y
    $bypass setPlacementStatus PLACED
    set bypass_net [odb::dbNet_create $block $bypass_name]
    $bypass_net setSigType CLOCK
    [$bypass findITerm A] connect $input_net
    [$bypass findITerm Y] connect $bypass_net
    $clock_pin disconnect
    $clock_pin connect $bypass_net
    aoe_remove_dangling $old_net [$input_net getName]
    dict set ::aoe_bypassed $gate $members
    puts [format "  gate %s %.1f ps late under %s, moved to %s" $gate $late $name [$input_net getName]]
  }
}
set remaining {}
dict for {name sinks} $taps {
  if { [$block findInst $name] ne "NULL" && [dict size [aoe_branches $name]] > 0 } {
    dict set remaining $name $sinks
  }
}
set taps $remaining

# Each tap is first brought up until its latest branch meets the partitions, then each clock gate
# below it that is still early gets trim stages ahead of its clock pin. The trees under the gates
# differ in depth with the gates' fanout, which a trim of the tap alone cannot mend.
for { set round 0 } { $round < 4 } { incr round } {
  estimate_parasitics -placement
  set target [expr { [aoe_mean_arrival $partition_pins] + $insertion }]
  set added 0
  dict for {name sinks} $taps {
    set latest [tcl::mathfunc::max {*}[lmap {gate members} [aoe_branches $name] { aoe_mean_arrival $members }]]
    set need [expr { $target - $latest }]
    if { $need < $trim_step / 2 } {
      continue
    }
    set stages [expr { max(1, int($need / ($trim_step * 1.15))) }]
    for { set stage 0 } { $stage < $stages } { incr stage } {
      aoe_trim_ahead [$block findInst $name] $trim_cell
    }
    incr added $stages
  }
  if { $added == 0 } {
    break
  }
}
for { set round 0 } { $round < 4 } { incr round } {
  estimate_parasitics -placement
  set target [expr { [aoe_mean_arrival $partition_pins] + $insertion }]
  set added 0
  set gates $::aoe_bypassed
  dict for {name sinks} $taps {
    dict for {gate members} [aoe_branches $name] {
      if { $gate ne "" } {
        dict set gates $gate $members
      }
    }
  }
  dict for {gate members} $gates {
    set need [expr { $target - [aoe_mean_arrival $members] }]
    if { $need < $trim_step / 2 } {
      continue
    }
    set stages [expr { max(1, int($need / ($trim_step * 1.15))) }]
    for { set stage 0 } { $stage < $stages } { incr stage } {
      aoe_trim_ahead [$block findInst $gate] $trim_cell CLK
    }
    incr added $stages
  }
  if { $added == 0 } {
    break
  }
}
estimate_parasitics -placement
set target [expr { [aoe_mean_arrival $partition_pins] + $insertion }]
puts [format "tap trim: %d stages; partition flops at %.1f ps (%.1f inside)" $::aoe_trim_count $target $insertion]
dict for {name sinks} $taps {
  set sinks [concat {*}[dict values [aoe_branches $name]]]
  lassign [aoe_spread $sinks] low high
  set mean [aoe_mean_arrival $sinks]
  puts [format "  %-30s %5d sinks, %.1f to %.1f ps, mean %.1f (%+.1f)" $name [llength $sinks] $low $high \
    $mean [expr { $mean - $target }]]
  if { $mean - $target > $trim_step } {
    utl::warn FLW 965 "$name is [format %.1f [expr { $mean - $target }]] ps late against the partitions"
  }
}
dict for {gate members} $::aoe_bypassed {
  lassign [aoe_spread $members] low high
  puts [format "  %-30s %5d sinks, %.1f to %.1f ps, mean %.1f (%+.1f), ahead of its tap" $gate \
    [llength $members] $low $high [aoe_mean_arrival $members] [expr { [aoe_mean_arrival $members] - $target }]]
}
puts "[dict size $::aoe_bypassed] late gates moved ahead of their taps, $::aoe_removed_count clock buffers removed"
