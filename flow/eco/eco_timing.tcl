source $::env(SCRIPTS_DIR)/load.tcl
source $::env(AOE_ROOT)/flow/eco/eco_util.tcl

# the finished layout against its own extraction, one SPEF read for each corner
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_final.odb
log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
log_cmd read_sdc $::env(AOE_SDC)
set_propagated_clock [all_clocks]
aoe_eco_timing after
