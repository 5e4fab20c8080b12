# clock wires on M5 and the macro clock pins off the tree, as in the partition
source $::env(AOE_ROOT)/flow/hooks/pre_cts.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $units }]
set core_right [expr { double([$core xMax]) / $units }]
set core_bottom [expr { double([$core yMin]) / $units }]
set core_top [expr { double([$core yMax]) / $units }]
set centre_x [expr { ($core_left + $core_right) / 2 }]
set channel $::env(AOE_CHANNEL)

# The partition's flops sit its own insertion behind its clk pin, and the top's flops are balanced
# to them. The figure is the partition's mean late arrival at the slow corner
# (flow/hooks/clock_insertion.tcl); without it an early estimate stands in.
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
  puts "partition clock insertion $insertion ps, from $insertion_file"
} else {
  utl::warn FLW 960 "no $insertion_file, partition clock insertion taken as $insertion ps"
}

# Latency from a tap's input to its latest sinks once the tree below it is built, slow corner, as
# measured on the trees of the frozen netlist, with a margin so that every tap comes out early and
# trim.tcl can bring its branches up to the partitions. Each kind of sink has its own taps: a gated
# branch carries the gate and a tree whose depth follows the gate's fanout.
set tap_latency [dict create registers 210.0 small_gates 245.0 gates 235.0 large_gates 255.0 \
  huge_gates 260.0]
set gate_kinds {32 small_gates 120 gates 300 large_gates}

set common_step 28.0
set trim_step 20.0
set trunk_step 80.0
set trunk_cell BUFx16f_ASAP7_75t_L
set partition_cell BUFx24_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set common_cell BUFx4_ASAP7_75t_L
set trim_cell BUFx2_ASAP7_75t_L

proc aoe_clock_buffer { name master x y input } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr { round($x * $units) }] [expr { round($y * $units) }]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  [$inst findITerm A] connect $input
  return $inst
}

# one more buffer ahead of a chain's last buffer, in the same place
proc aoe_delay_ahead { inst master } {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  set units [$block getDbUnitsPerMicron]
  $input disconnect
  set name clk_delay_[incr ::aoe_delay_count]
  aoe_clock_buffer $name $master [expr { double($x) / $units }] [expr { double($y) / $units }] $net
  $input connect [$block findNet $name]
}

proc aoe_arrival { pin } {
  expr { [get_property [get_pins $pin] arrival_max_rise] }
}

# partitions and channels
set west_edge $core_left
set east_edge $core_right
set south_edge $core_top
set middle_low $core_bottom
set middle_high $core_top
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "aoe_slice" } {
    continue
  }
  set box [$inst getBBox]
  set x_low [expr { double([$box xMin]) / $units }]
  set x_high [expr { double([$box xMax]) / $units }]
  set y_low [expr { double([$box yMin]) / $units }]
  set y_high [expr { double([$box yMax]) / $units }]
  if { $x_high < $centre_x } {
    set west_edge [expr { max($west_edge, $x_high) }]
  } else {
    set east_edge [expr { min($east_edge, $x_low) }]
  }
  set south_edge [expr { min($south_edge, $y_low) }]
  if { $y_low - $core_bottom < $channel * 2 } {
    set middle_low [expr { max($middle_low, $y_high) }]
  } else {
    set middle_high [expr { min($middle_high, $y_low) }]
  }
  lappend partitions $inst
}
if { [llength $partitions] != 4 } {
  utl::error FLW 961 "expected 4 aoe_slice, found [llength $partitions]"
}
set west_x [expr { $west_edge + $channel / 2 }]
set east_x [expr { $east_edge - $channel / 2 }]
set south_y [expr { ($core_bottom + $south_edge) / 2 }]
set middle_y [expr { ($middle_low + $middle_high) / 2 }]

# The trunk climbs the spine in the free column between merge macros nearest the centre, so that
# its buffers and wire stay off the macros.
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [$master getName] eq "aoe_slice" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] < $south_y * $units || [$box yMin] > $middle_y * $units } {
    continue
  }
  lappend blocked [list [expr { double([$box xMin]) / $units - 1 }] [expr { double([$box xMax]) / $units + 1 }]]
}
set column_x $centre_x
set best ""
set free_from [expr { $west_edge + $channel }]
foreach span [concat [lsort -real -index 0 $blocked] [list [list [expr { $east_edge - $channel }] $east_edge]]] {
  lassign $span low high
  if { $low - $free_from >= 2.0 } {
    set middle [expr { ($free_from + $low) / 2 }]
    if { $best eq "" || abs($middle - $centre_x) < $best } {
      set best [expr { abs($middle - $centre_x) }]
      set column_x $middle
    }
  }
  set free_from [expr { max($free_from, $high) }]
}

# sinks of clk by kind and region: the core's halves north and south of the middle channel, and
# east and west of the centre
set clock_net [$block findNet clk]
set groups {}
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { $master eq "aoe_slice" } {
    lappend partition_pins $iterm
    continue
  }
  set kind registers
  if { [string match ICG* $master] } {
    set fanout [expr { [llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1 }]
    set kind huge_gates
    foreach {limit gate_kind} $gate_kinds {
      if { $fanout <= $limit } {
        set kind $gate_kind
        break
      }
    }
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }]
  set row [expr { $y < $middle_y ? 0 : 1 }]
  set column [expr { $x < $centre_x ? 0 : 1 }]
  dict lappend groups [list $row $column $kind] [list $iterm $x $y]
}
foreach iterm [concat $partition_pins [lmap entry [concat {*}[dict values $groups]] { lindex $entry 0 }]] {
  $iterm disconnect
}

# trunk: from the port east along the south channel, up the free column to the middle channel and
# on to the hub at the spine's centre, a buffer every trunk step
set port [[$block findBTerm clk] getBBox]
set port_x [expr { ([$port xMin] + [$port xMax]) / 2.0 / $units }]
set points [list [list $port_x $south_y] [list $column_x $south_y] [list $column_x $middle_y] [list $centre_x $middle_y]]
set length 0.0
foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
  set length [expr { $length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
}
set trunk_stages [expr { int(ceil($length / $trunk_step)) }]
set input $clock_net
for { set stage 0 } { $stage <= $trunk_stages } { incr stage } {
  set along [expr { $length * $stage / $trunk_stages }]
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set leg [expr { abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
    if { $along <= $leg + 1e-6 } {
      set fraction [expr { $leg > 0 ? $along / $leg : 0 }]
      set x [expr { [lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $fraction }]
      set y [expr { [lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $fraction }]
      break
    }
    set along [expr { $along - $leg }]
  }
  set buffer [aoe_clock_buffer clk_trunk_$stage $trunk_cell $x $y $input]
  set input [[$buffer findITerm Y] getNet]
}
set hub_net $input

# partitions: a node in each side channel, level with the hub, drives the two clk pins of its side
set west_node [aoe_clock_buffer clk_partition_west $partition_cell $west_x $middle_y $hub_net]
set east_node [aoe_clock_buffer clk_partition_east $partition_cell $east_x $middle_y $hub_net]
set partition_names {}
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set node [expr { $x < $centre_x * $units ? $west_node : $east_node }]
  $iterm connect [[$node findITerm Y] getNet]
  lappend partition_names [$inst getName]
}

# A partition view written before the partition's tree carries the whole clock net on its clk pin
# (about 1 pF), which no trunk buffer drives in time. The pins are then taken at their nodes' input
# plus a node's delay, and the partitions' interface timing stands only once views of the built
# partition are in.
set partition_points [lmap name $partition_names { list $name/clk 0.0 }]
set pin_load [tcl::mathfunc::max {*}[lmap pin [get_lib_pins */aoe_slice/clk] { get_property $pin capacitance }]]
if { $pin_load > 50.0 } {
  utl::warn FLW 963 "aoe_slice/clk loads the trunk with [format %.0f $pin_load] fF, a view without the partition's tree"
  set partition_points [list {clk_partition_west/A 30.0} {clk_partition_east/A 30.0}]
}

# top registers: a node for each half of the core, a tap for each kind and region
set south_node [aoe_clock_buffer clk_top_south $trunk_cell $column_x [expr { ($core_bottom + $middle_y) / 2 }] $hub_net]
set north_node [aoe_clock_buffer clk_top_north $trunk_cell $centre_x [expr { ($middle_y + $core_top) / 2 }] $hub_net]
set taps {}
dict for {key members} $groups {
  lassign $key row column kind
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr { $x + [lindex $member 1] }]
    set y [expr { $y + [lindex $member 2] }]
  }
  set x [expr { $x / [llength $members] }]
  set y [expr { $y / [llength $members] }]
  set node [[expr { $row == 0 ? $south_node : $north_node }] findITerm Y]
  set name clk_tap_${row}_${column}_$kind
  set tap [aoe_clock_buffer $name $tap_cell $x $y [$node getNet]]
  set tap_net [[$tap findITerm Y] getNet]
  foreach member $members {
    [lindex $member 0] connect $tap_net
  }
  dict set taps $name [list $kind $x $y [llength $members]]
}

# Each macro clock pin joins the register tap nearest to it. A tree of a few hundred sinks or less
# has no leaf level, which macro_clocks.tcl looks for, so small taps are passed over.
set moved {}
foreach entry $::aoe_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set box [[$block findInst $inst_name] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }]
  set nearest ""
  dict for {name tap} $taps {
    lassign $tap kind tap_x tap_y count
    set distance [expr { abs($tap_x - $x) + abs($tap_y - $y) }]
    if { $kind eq "registers" && $count >= 200 && ($nearest eq "" || $distance < $nearest_distance) } {
      set nearest $name
      set nearest_distance $distance
    }
  }
  if { $nearest eq "" } {
    utl::error FLW 962 "no register tap for $inst_name/$pin_name"
  }
  lappend moved [list $inst_name $pin_name $nearest]
}
set ::aoe_macro_clocks $moved

# balance: the later branch is delayed in common first, then every tap up to its target; a round
# adds the stages that the shortfall asks for, and a stage is counted a little slow so that no
# round overshoots
proc aoe_stages { need step } {
  if { $need < $step / 2 } {
    return 0
  }
  expr { max(1, int($need / ($step * 1.15))) }
}

proc aoe_needs { } {
  upvar partition_points partition_points insertion insertion taps taps tap_latency tap_latency
  upvar partition_arrival partition_arrival
  estimate_parasitics -placement
  set partition_arrival 0.0
  foreach point $partition_points {
    lassign $point pin offset
    set partition_arrival [expr { $partition_arrival + [aoe_arrival $pin] + $offset }]
  }
  set partition_arrival [expr { $partition_arrival / [llength $partition_points] + $insertion }]
  set needs {}
  dict for {name tap} $taps {
    set latency [dict get $tap_latency [lindex $tap 0]]
    dict set needs $name [expr { $partition_arrival - $latency - [aoe_arrival $name/A] }]
  }
  return $needs
}

set_propagated_clock [all_clocks]
set ::aoe_delay_count 0
for { set round 0 } { $round < 6 } { incr round } {
  set least [tcl::mathfunc::min {*}[dict values [aoe_needs]]]
  set stages [aoe_stages [expr { -$least }] $common_step]
  for { set stage 0 } { $stage < $stages } { incr stage } {
    aoe_delay_ahead $west_node $common_cell
    aoe_delay_ahead $east_node $common_cell
  }
  set top_stages [aoe_stages [expr { $least - $common_step / 2 }] $common_step]
  for { set stage 0 } { $stage < $top_stages } { incr stage } {
    aoe_delay_ahead $south_node $common_cell
    aoe_delay_ahead $north_node $common_cell
  }
  if { $stages + $top_stages == 0 } {
    break
  }
}
for { set round 0 } { $round < 6 } { incr round } {
  set trimmed 0
  dict for {name need} [aoe_needs] {
    set stages [aoe_stages $need $trim_step]
    for { set stage 0 } { $stage < $stages } { incr stage } {
      aoe_delay_ahead [$block findInst $name] $trim_cell
    }
    incr trimmed $stages
  }
  if { $trimmed == 0 } {
    break
  }
}
aoe_needs

puts "trunk: $trunk_stages stages from the port, column at x [format %.2f $column_x], hub at [format %.2f $centre_x] [format %.2f $middle_y]; $::aoe_delay_count delay buffers"
puts [format "partition flops %.1f ps (clk pins and %.1f ps inside)" $partition_arrival $insertion]
foreach name $partition_names {
  puts [format "  %-12s clk %.1f ps" $name [aoe_arrival $name/clk]]
}
dict for {name tap} $taps {
  lassign $tap kind x y count
  set arrival [aoe_arrival $name/A]
  puts [format "  %-28s %4d sinks at %6.1f %6.1f, input %.1f ps, target %.1f ps" $name $count $x $y \
    $arrival [expr { $partition_arrival - [dict get $tap_latency $kind] }]]
}

global_connect
detailed_placement
check_placement

# Trees are built below the taps and the gates only: without the list of nets the trunk is
# buffered again, and a net behind a clock gate gets a tree only when it is listed. cts.tcl reads
# CTS_ARGS after this hook.
set clock_nets [list ring_clk {*}[dict keys $taps]]
set pending $clock_nets
while { [llength $pending] > 0 } {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]] } {
      set gated [[$inst findITerm GCLK] getNet]
      if { $gated ne "NULL" && [$gated getName] ni $clock_nets } {
        lappend clock_nets [$gated getName]
        lappend pending [$gated getName]
      }
    }
  }
}
puts "[llength $clock_nets] nets for the tree builder"
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $clock_nets]]
