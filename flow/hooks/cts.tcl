# macro clock pins back on the register tree
source $::env(AOE_ROOT)/flow/hooks/macro_clocks.tcl

# at the top, the taps trimmed to the partitions with the trees built
if { $::env(AOE_LEVEL) eq "top" } {
  source $::env(AOE_ROOT)/flow/aoe_top/trim.tcl
}

# timing repair after the tree against the SDC read again with the tree built, since port
# budgets follow the tree and SDC_FILE is no longer set at this stage
set ::clock_tree_built 1
read_sdc $::env(AOE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_min_period
# Hold repair can run out of buffers (RSZ-0060) with misses left. The flow then goes on, and the
# misses stand in the later reports.
if { [catch { repair_timing_helper -max_buffer_percent 30 } message] } {
  utl::warn FLW 941 "repair after the tree stopped: $message"
}
detailed_placement
check_placement -verbose
