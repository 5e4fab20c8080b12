source $::env(SCRIPTS_DIR)/load.tcl
source $::env(AOE_ROOT)/flow/eco/eco_util.tcl
file delete -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco.sdc

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(AOE_ECO_SOURCE)
log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
log_cmd read_sdc $::env(AOE_SDC)
set_propagated_clock [all_clocks]
log_cmd remove_fillers
set snapshot [aoe_eco_snapshot $block]
log_cmd global_route -start_incremental

# An ECO route that holds the untouched nets as special wiring can leave end-of-line and spacing
# markers against them that its router never reports, since it checks special wiring by other rules.
# Both nets of each marker in sign-off's routing report lose their wires here, and the route that
# follows holds no net, so that the router checks every wire around them.
set stream [open $::env(AOE_ECO_MARKERS)]
set lines [split [string trim [read $stream]] \n]
close $stream
set names {}
foreach line $lines {
  if { ![regexp {^[^:]+: (\S+) and (\S+) at } $line -> first second] } {
    utl::error FLW 975 "unread marker line: $line"
  }
  foreach name [list $first $second] {
    if { $name ni $names } {
      lappend names $name
    }
  }
}
set cleared 0
foreach name $names {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if { $net eq "NULL" } {
    set net [$block findNet $name]
  }
  if { $net eq "NULL" } {
    if { [$block findInst [string map {[ \\[ ] \\]} $name]] eq "NULL" && [$block findInst $name] eq "NULL" } {
      utl::error FLW 976 "$name, named in a routing marker, is neither a net nor an instance"
    }
    continue
  }
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "eco reroute: [llength $lines] markers, $cleared nets to route again"
if { $cleared == 0 } {
  utl::error FLW 977 "no net to route again for [llength $lines] markers"
}

aoe_eco_settle $block $snapshot
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
