source $::env(SCRIPTS_DIR)/load.tcl
source $::env(AOE_ROOT)/flow/eco/eco_util.tcl

# routed database timed on its own SPEF
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(AOE_ECO_SOURCE)
log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(AOE_ECO_SPEF)
}
set ::clock_tree_built 1
log_cmd read_sdc $::env(AOE_SDC)
set_propagated_clock [all_clocks]
aoe_eco_timing before
set layout [aoe_eco_layout $block]

# Each cell on the worst slow-corner path of every endpoint below the margin goes one flavour faster,
# once, with no other choice made on the way: the threshold-voltage ECO's own session has misread setup
# after its swaps (runs/closure.rst), so this pass reads the path once and lets a fresh session judge.
set margin $::env(AOE_ECO_PATH_MARGIN)
set swapped 0
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max [expr { $margin * 1e-12 }] \
                    -group_path_count 1000 -endpoint_path_count 1] {
  puts [format "eco path: %s to %s, %.1f ps" [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [$path_end pin]] [expr { [$path_end slack] * 1e12 }]]
  foreach pin [[$path_end path] pins] {
    if { [$pin is_top_level_port] || [get_property $pin is_clock] } {
      break
    }
    if { ![$pin is_driver] } {
      continue
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    if { [info exists done($name)] } {
      continue
    }
    set done($name) 1
    set master [get_property $inst ref_name]
    # delay cells stay as they are, since they hold the fast corner's hold on the same path
    if { [string match HB* $master] || ![regexp {^(.*_ASAP7_75t)_(R|L)$} $master -> base vt] } {
      continue
    }
    set target ${base}_SL
    if { [$db findMaster $target] eq "NULL" } {
      continue
    }
    [$block findInst $name] swapMaster [$db findMaster $target]
    puts "eco path: $name $master to $target"
    incr swapped
  }
}
puts "eco path: $swapped cells swapped"
aoe_eco_check_layout $block $layout
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
