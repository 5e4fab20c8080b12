# Trim of the top's clock once the trees below the taps are built. pre_cts.tcl balances each tap
# to the partitions' flops with a constant latency for the tree that the builder will add below
# it, but the trees under the clock gates differ with the gates' fanout, and a top flop clocked
# early against a partition's flops asks for hold buffers on every path into the partition. The
# sinks are measured here (mean late arrival at the slow corner, placement parasitics), and early
# taps and gates get trim stages ahead of them. A late branch is reported and left as it is: the
# constants in pre_cts.tcl are chosen so that taps come out early.
set block [ord::get_db_block]

set insertion 250.0
set insertion_file $::env(AOE_BUILD)/aoe_slice/clock_insertion.txt
if { [file exists $insertion_file] } {
  set stream [open $insertion_file]
  foreach line [split [read $stream] \n] {
    if { [lindex $line 0] eq "mean_ps" } {
      set insertion [lindex $line 1]
    }
  }
  close $stream
} else {
  utl::warn FLW 964 "no $insertion_file, partition clock insertion taken as $insertion ps"
}

set trim_step 20.0
set trim_cell BUFx2_ASAP7_75t_L

# clock sinks below a net: through buffers, inverters and clock gates, down to the clock pins of
# flops, latches and macros
proc aoe_tree_sinks { net } {
  set sinks {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set output ""
      foreach candidate [$inst getITerms] {
        if { [$candidate isOutputSignal] } {
          set output $candidate
        }
      }
      set name [$master getName]
      if { $output ne "" && ([string match BUF* $name] || [string match INV* $name] || [string match ICG* $name])
           && [$output getNet] ne "NULL" } {
        lappend pending [$output getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc aoe_mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property [get_pins $pin] arrival_max_rise] }]
  }
  expr { $total / [llength $pins] }
}

proc aoe_spread { pins } {
  set values [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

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

# the branches of a tap: each clock gate below it with its own sinks, and the tap's other sinks
proc aoe_branches { tap } {
  set block [ord::get_db_block]
  set branches {}
  set direct {}
  set pending [list [[[$block findInst $tap] findITerm Y] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if { [string match ICG* $name] } {
        set gated [[$inst findITerm GCLK] getNet]
        if { $gated ne "NULL" } {
          set sinks [aoe_tree_sinks $gated]
          if { [llength $sinks] > 0 } {
            dict set branches [$inst getName] $sinks
          }
        }
      } elseif { [string match BUF* $name] || [string match INV* $name] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend pending $output
        }
      } else {
        lappend direct "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if { [llength $direct] > 0 } {
    dict set branches "" $direct
  }
  return $branches
}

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
  dict for {name sinks} $taps {
    dict for {gate members} [aoe_branches $name] {
      if { $gate eq "" } {
        continue
      }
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
  }
  if { $added == 0 } {
    break
  }
}
estimate_parasitics -placement
set target [expr { [aoe_mean_arrival $partition_pins] + $insertion }]
puts [format "tap trim: %d stages; partition flops at %.1f ps (%.1f inside)" $::aoe_trim_count $target $insertion]
dict for {name sinks} $taps {
  lassign [aoe_spread $sinks] low high
  set mean [aoe_mean_arrival $sinks]
  puts [format "  %-30s %5d sinks, %.1f to %.1f ps, mean %.1f (%+.1f)" $name [llength $sinks] $low $high \
    $mean [expr { $mean - $target }]]
  if { $mean - $target > $trim_step } {
    utl::warn FLW 965 "$name is [format %.1f [expr { $mean - $target }]] ps late against the partitions"
  }
}
