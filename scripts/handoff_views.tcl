# timing model of one corner, and the abstract when HANDOFF_LEF is set; scripts/handoff_views.py runs one
# session a corner, since with several corners loaded every model gets the slow clock-to-output
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# SDC_FOR_VIEWS is set, so no driving cell is counted into the arcs
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIBERTY)
if { [info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
puts "handoff: done"
