# macro clock pins back on the register tree
source $::env(AOE_ROOT)/flow/hooks/macro_clocks.tcl

# timing repair after the tree against the SDC read again with the tree built, since port
# budgets follow the tree and SDC_FILE is no longer set at this stage
set ::clock_tree_built 1
read_sdc $::env(AOE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_min_period
repair_timing_helper
detailed_placement
check_placement -verbose
