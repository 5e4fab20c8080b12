# slack at every input port of the partition, or of its timing model in a wrapper, with the SDC read as the
# views step reads it; once with the SDC's derates and once without, as write_timing_model measures
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design -no_black_boxes $::env(HANDOFF_TOP)

read_sdc $::env(HANDOFF_SDC)
if { $::env(HANDOFF_SPEF) ne "" } {
  read_spef $::env(HANDOFF_SPEF)
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

proc port_slacks { label } {
  foreach port [all_inputs -no_clocks] {
    puts "check: $label [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }
}
port_slacks derated
unset_timing_derate
port_slacks plain
puts "handoff: done"
