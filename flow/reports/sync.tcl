# Clock pins of every synchronizer stage at one corner (flow/reports/load.tcl), each with its leaf
# buffer and their distance, and the worst clock-pin slew of its clock for comparison. Sign-off bounds
# clock-pin slew at 60 ps at the typical corner (signoff/aoe_top.limits.toml).
source $::env(AOE_ROOT)/flow/reports/load.tcl
set report $::env(REPORTS_DIR)/sync_${stage}_$corner.rpt
set stream [open $report w]
puts $stream "synchronizer clock pins, $stage, corner $corner, $::aoe_parasitics"
puts $stream [format "%-44s %-26s %-18s %-22s %-18s %8s %9s" stage_instance clock_net position \
  leaf_driver driver_position distance slew_ps]
set count 0
foreach inst [$block getInsts] {
  if { ![regexp {_sync\.(stage1|q|reset_n)(\$.*)?$} [$inst getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
    utl::error FLW 934 "[$inst getName]: no clock pin or clock net"
  }
  set net [$clock_pin getNet]
  set driver [aoe_report_driver $net]
  if { $driver eq "" } {
    utl::error FLW 935 "[$net getName]: no driving instance"
  }
  set driver_inst [$driver getInst]
  lassign [list [$inst getBBox] [$driver_inst getBBox]] box other
  set distance [expr { (abs(([$box xMin] + [$box xMax] - [$other xMin] - [$other xMax]) / 2.0)
    + abs(([$box yMin] + [$box yMax] - [$other yMin] - [$other yMax]) / 2.0)) / $dbu }]
  set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
  puts $stream [format "%-44s %-26s %-18s %-22s %-18s %8.1f %9.1f" [$inst getName] [$net getName] \
    [aoe_report_xy $inst] [$driver_inst getName] [aoe_report_xy $driver_inst] $distance $slew]
  incr count
}
if { $count == 0 } {
  utl::error FLW 936 "no synchronizer stage found"
}
# worst clock-pin slew of each clock, over every register clock pin
foreach clock [all_clocks] {
  set worst 0.0
  set worst_pin ""
  set over 0
  set pins 0
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if { [lsearch -exact [lmap c $clocks {get_name $c}] [get_name $clock]] < 0 } {
      continue
    }
    incr pins
    set slew [get_property $pin slew_max]
    if { $slew > 60.0 } {
      incr over
    }
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $stream [format "clock %s: %d register clock pins, worst slew %.1f ps at %s, %d over 60 ps" \
    [get_name $clock] $pins $worst $worst_pin $over]
}
close $stream
puts "report: $report"
