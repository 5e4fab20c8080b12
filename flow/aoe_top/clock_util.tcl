proc aoe_arrival { pin } {
  expr { [get_property [get_pins $pin] arrival_max_rise] }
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

# the partition's mean clock insertion at the slow corner (flow/hooks/clock_insertion.tcl)
proc aoe_partition_insertion { } {
  set insertion 250.0
  set insertion_file $::env(AOE_BUILD)/aoe_slice/clock_insertion.txt
  if { ![file exists $insertion_file] } {
    utl::warn FLW 964 "no $insertion_file, partition clock insertion taken as $insertion ps"
    return $insertion
  }
  set stream [open $insertion_file]
  foreach line [split [read $stream] \n] {
    if { [lindex $line 0] eq "mean_ps" } {
      set insertion [lindex $line 1]
    }
  }
  close $stream
  return $insertion
}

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
