# Pins near or over their slew limit at one corner (flow/reports/load.tcl), with their net, the net's
# fanout, its driver and their positions; then the nets' fanout histogram.
source $::env(AOE_ROOT)/flow/reports/load.tcl
set report $::env(REPORTS_DIR)/slew_${stage}_$corner.rpt
set stream [open $report w]
puts $stream "slew against the Liberty limit, $stage, corner $corner, $::aoe_parasitics"
puts $stream "max slew violations at this corner: [sta::max_slew_violation_count]"

# pins over the Liberty limits, then every pin over AOE_SLEW_NEAR_PS (256 ps: 0.8 of the 320 ps that
# the fast Liberty gives input pins), listed by report_check_types under that bound on the design
proc aoe_slew_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack] } {
      lappend rows [list $pin $limit $slew $slack]
    }
  }
  if { [llength $rows] != [sta::max_slew_violation_count] } {
    utl::error FLW 937 "[llength $rows] slew rows read, [sta::max_slew_violation_count] violations counted"
  }
  return $rows
}
set violators [aoe_slew_violators]
puts $stream "pins over their Liberty slew limit: [llength $violators]"
set liberty_limits [dict create]
foreach row $violators {
  dict set liberty_limits [lindex $row 0] [lindex $row 1]
}
set near [expr { [info exists ::env(AOE_SLEW_NEAR_PS)] ? $::env(AOE_SLEW_NEAR_PS) : 256.0 }]
set_max_transition $near [current_design]
set rows [lsort -real -decreasing -index 2 [aoe_slew_violators]]
puts $stream "pins over $near ps: [llength $rows]"
sta::redirect_string_begin
report_check_types -max_slew
set worst_text [sta::redirect_string_end]
if { ![regexp -line {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $worst_text -> pin limit slew slack] } {
  utl::error FLW 938 "no worst slew pin read"
}
puts $stream "worst pin: $pin at $slew ps"
puts $stream "over_liberty: the Liberty limit that the pin is over, or - where it is within it"
puts $stream [format "%-30s %8s %12s %-22s %6s %-34s %-18s %-18s" pin slew_ps over_liberty net fanout driver \
  driver_position pin_position]
foreach row $rows {
  lassign $row name limit slew slack
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports $name]
    set net [[ord::get_db_block] findNet $name]
    set xy port
  } else {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set xy [aoe_report_iterm_xy $iterm]
  }
  set loads [expr { [$net getITermCount] + [$net getBTermCount] - 1 }]
  set driver [aoe_report_driver $net]
  set driver_text port
  set driver_xy -
  if { $driver ne "" } {
    set driver_text "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"
    set driver_xy [aoe_report_xy [$driver getInst]]
  }
  set over -
  if { [dict exists $liberty_limits $name] } {
    set over [dict get $liberty_limits $name]
  }
  puts $stream [format "%-30s %8.1f %12s %-22s %6d %-34s %-18s %-18s" $name $slew $over [$net getName] \
    $loads $driver_text $driver_xy $xy]
}

# fanout histogram of the signal nets
set bins {8 16 32 48 64 96}
set counts [dict create]
foreach bin $bins {
  dict set counts $bin 0
}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set loads [expr { [$net getITermCount] + [$net getBTermCount] - 1 }]
  foreach bin $bins {
    if { $loads > $bin } {
      dict incr counts $bin
    }
  }
}
puts $stream "signal nets by fanout: [join [lmap bin $bins {format {>%d: %d} $bin [dict get $counts $bin]}] {, }]"
close $stream
puts "report: $report"
