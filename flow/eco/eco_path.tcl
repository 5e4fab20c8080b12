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

# one flavour faster, once; delay cells stay as they are, since they hold the fast corner's hold on
# the same path
proc aoe_path_swap { inst } {
  upvar swapped swapped done done
  set name [$inst getName]
  if { [info exists done($name)] } {
    return
  }
  set done($name) 1
  set master [[$inst getMaster] getName]
  if { [string match HB* $master] || ![regexp {^(.*_ASAP7_75t)_(R|L)$} $master -> base vt] } {
    return
  }
  set target [[ord::get_db] findMaster ${base}_SL]
  if { $target eq "NULL" } {
    return
  }
  $inst swapMaster $target
  puts "eco path: $name $master to ${base}_SL"
  incr swapped
}

foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
  puts [format "eco path: %s to %s, %.1f ps" [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [$path_end pin]] [expr { [$path_end slack] * 1e12 }]]
  foreach pin [[$path_end path] pins] {
    if { [$pin is_top_level_port] || [get_property $pin is_clock] } {
      break
    }
    if { [$pin is_driver] } {
      aoe_path_swap [sta::sta_to_db_inst [$pin instance]]
    }
  }
}

# The flat design's own setup paths below the margin, whose top-level cells the flat timing check
# lists (scripts/check_flat.tcl). Timed through the partitions' netlists, they can miss where the
# partitions' views meet: rel-7 read -16 ps flat on u_ingress.record_pointer[2] to scan_out[8].
if { [info exists ::env(AOE_ECO_PATH_CELLS)] && $::env(AOE_ECO_PATH_CELLS) ne "" } {
  set stream [open $::env(AOE_ECO_PATH_CELLS)]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  foreach line $lines {
    set name [lindex $line 0]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if { $inst eq "NULL" } {
      set inst [$block findInst $name]
    }
    if { $inst eq "NULL" } {
      utl::error FLW 974 "$name, on a flat setup path to [lindex $line 1], is not in the top"
    }
    aoe_path_swap $inst
  }
  puts "eco path: [llength $lines] cells listed from the flat timing check"
}
puts "eco path: $swapped cells swapped"
aoe_eco_check_layout $block $layout
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
