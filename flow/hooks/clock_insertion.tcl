# clock insertion of a built partition at one corner, from its clk pin to its flops, for the top's
# trunk; one corner a session
set corner slow
if { [info exists ::env(AOE_INSERTION_CORNER)] } {
  set corner $::env(AOE_INSERTION_CORNER)
}
set libraries [dict get [dict create \
  slow $::env(SLOW_LIB_FILES) \
  fast $::env(FAST_LIB_FILES)] $corner]
foreach library $libraries {
  read_liberty $library
}

set source $::env(RESULTS_DIR)/4_cts.odb
if { [info exists ::env(AOE_INSERTION_SOURCE)] } {
  set source $::env(AOE_INSERTION_SOURCE)
}
read_db $source
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $::env(AOE_SDC)
set_propagated_clock [all_clocks]
set parasitics [file rootname $source].spef
if { [file exists $parasitics] } {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

# rising edge at every flop, late and early, less the pin's own arrival, which holds the driving
# cell of the SDC
set pin_late [get_property [sta::find_pin clk] arrival_max_rise]
set pin_early [get_property [sta::find_pin clk] arrival_min_rise]
set late {}
set early {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
  if { [$master isBlock] } {
    continue
  }
  lappend late [expr { [get_property $pin arrival_max_rise] - $pin_late }]
  lappend early [expr { [get_property $pin arrival_min_rise] - $pin_early }]
}
if { [llength $late] == 0 } {
  utl::error FLW 950 "no flop on clk in $source"
}
set count [llength $late]
set mean_late [expr { [tcl::mathop::+ {*}$late] / $count }]
set mean_early [expr { [tcl::mathop::+ {*}$early] / $count }]

set output $::env(RESULTS_DIR)/clock_insertion.txt
if { $corner ne "slow" } {
  set output $::env(RESULTS_DIR)/clock_insertion_$corner.txt
}
if { [info exists ::env(AOE_INSERTION_FILE)] } {
  set output $::env(AOE_INSERTION_FILE)
}
set stream [open $output w]
puts $stream "source [file tail $source]"
puts $stream "corner $corner"
puts $stream "flops $count"
puts $stream "mean_ps [format %.1f $mean_late]"
puts $stream "min_ps [format %.1f [tcl::mathfunc::min {*}$late]]"
puts $stream "max_ps [format %.1f [tcl::mathfunc::max {*}$late]]"
puts $stream "early_mean_ps [format %.1f $mean_early]"
puts $stream "early_min_ps [format %.1f [tcl::mathfunc::min {*}$early]]"
close $stream
puts "clock insertion at $corner: [format %.1f $mean_late] ps over $count flops, written to $output"
