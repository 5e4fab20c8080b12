# Each macro gets a clock buffer of its own beside its clock pins, driven from the net that feeds
# the nearest leaf buffer of the register tree, so that the macro sits at the flops' depth. Hung
# straight on a leaf net, the 40 um of wire and the pins' load slowed that leaf by 90 ps. Leaves
# that feed only clock gates are earlier by the depth of the gated trees, and are passed over.
proc aoe_drives_flops { inst } {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master isSequential] && ![string match ICG* [$master getName]]
         && [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_pins [dict create]
foreach entry $::aoe_macro_clocks {
  lassign $entry inst_name pin_name net_name
  dict lappend macro_pins [list $inst_name $net_name] $pin_name
}

set index 0
dict for {key pin_names} $macro_pins {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  set x 0
  set y 0
  foreach pin_name $pin_names {
    lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
    set x [expr { $x + $pin_x / [llength $pin_names] }]
    set y [expr { $y + $pin_y / [llength $pin_names] }]
  }

  set leaf ""
  set best_distance 0
  foreach candidate [$block getInsts] {
    set candidate_name [$candidate getName]
    if { !([string match "clkbuf_leaf_*_$net_name" $candidate_name]
           || [string match "clkbuf_leaf_*_${net_name}_regs" $candidate_name])
         || ![aoe_drives_flops $candidate] } {
      continue
    }
    set origin [$candidate getOrigin]
    set distance [expr { abs([lindex $origin 0] - $x) + abs([lindex $origin 1] - $y) }]
    if { $leaf eq "" || $distance < $best_distance } {
      set leaf $candidate
      set best_distance $distance
    }
  }
  if { $leaf eq "" } {
    utl::error FLW 940 "no leaf buffer of $net_name for $inst_name"
  }
  set parent_net [[$leaf findITerm A] getNet]
  # AOE_MACRO_CLOCK_LEVELS_UP moves the macro's buffer up the tree by that many buffer levels, for a
  # level whose macros come last: a buffer that drives two 25 fF clock pins takes about 60 ps
  # against the leaf's 40, so beside a leaf the macro sits one stage behind the flops
  set levels_up 0
  if { [info exists ::env(AOE_MACRO_CLOCK_LEVELS_UP)] } {
    set levels_up $::env(AOE_MACRO_CLOCK_LEVELS_UP)
  }
  for { set level 0 } { $level < $levels_up } { incr level } {
    set driver ""
    foreach iterm [$parent_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match clkbuf_* [$driver getName]] } {
      break
    }
    set parent_net [[$driver findITerm A] getNet]
  }

  set name "clkbuf_macro_${index}_$net_name"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set leaf_net [odb::dbNet_create $block "clknet_macro_${index}_$net_name"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $leaf_net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $leaf_net
  }
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  puts "$inst_name [join $pin_names ,] on $name, beside [$leaf getName] ([expr { $best_distance / 1000.0 }] um away),\
    [expr { $levels_up > 0 ? "fed from [$parent_net getName]" : "fed beside it" }]"
  incr index
}
global_connect
detailed_placement
