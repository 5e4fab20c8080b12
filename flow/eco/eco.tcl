source $::env(SCRIPTS_DIR)/load.tcl
source $::env(AOE_ROOT)/flow/eco/eco_util.tcl

# routed database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(AOE_ECO_SOURCE)
log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Fillers go before the parasitics are estimated: cells removed afterwards leave the estimator with
# pending changes, and every repair then stops with EST-0104.
log_cmd remove_fillers

# Extraction orders every net's wire and splits its segments at the junctions, and the detailed
# router reads the pieces back as violations (31,347 in one 20 um window of slice-5). The layout
# is therefore not extracted here: nets the repair changes are estimated from their global
# routes, and every other net takes the level's own SPEF.
log_cmd estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(AOE_ECO_SPEF)
}

# the SDC read once, with the tree built, since its port budgets follow the extracted clock
set ::clock_tree_built 1
log_cmd read_sdc $::env(AOE_SDC)
set_propagated_clock [all_clocks]
aoe_eco_timing before

# state before the edits
set snapshot [aoe_eco_snapshot $block]

# repair
log_cmd global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
if { [catch { repair_design_helper } message] } {
  utl::warn FLW 960 "design repair in the ECO stopped: $message"
}

# AOE_ECO_TIMING=0 leaves timing to the layout as routed, so only slew, capacitance and fanout change
if { $::env(AOE_ECO_TIMING) } {
  set delay_cells {}
  if { [info exists ::env(AOE_HOLD_DELAY_CELLS)] && $::env(AOE_HOLD_DELAY_CELLS) ne "" } {
    set delay_cells [get_lib_cells $::env(AOE_HOLD_DELAY_CELLS)]
  }
  if { [catch { repair_timing_helper -setup } message] } {
    utl::warn FLW 961 "setup repair in the ECO stopped: $message"
  }
  if { [llength $delay_cells] > 0 } {
    unset_dont_use $delay_cells
  }
  if { [catch { repair_timing_helper -hold } message] } {
    utl::warn FLW 962 "hold repair in the ECO stopped: $message"
  }
  if { [llength $delay_cells] > 0 } {
    set_dont_use $delay_cells
  }
}

# new and resized cells legalized, their nets routed globally
aoe_eco_settle $block $snapshot

# repaired database, for the route
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
