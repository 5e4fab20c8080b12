# slew and load repaired once more after the timing repair
# On top-13 the global route's own repair_design left no violation, but timing repair and the legalization
# after it left 244 pins over the slew limit, the scan_en tree's SE pins at up to 453 ps.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

# Input paths to their own hold margin, as sign-off counts them (flow/hooks/port_hold.tcl): rel-4 and
# rel-5 left the global route with link_wr_data paths that the stage's repair held at its margin
# against the tree stage's reference pin, 3 ps late at the fast corner by then, and that lost
# another 6 to 12 ps to extraction; they missed hold at sign-off by 1.9 and 6.5 ps.
if { [info exists ::env(AOE_PORT_HOLD_MARGIN)] && $::env(AOE_PORT_HOLD_MARGIN) ne "" } {
  source $::env(AOE_ROOT)/flow/hooks/port_hold.tcl
  aoe_port_hold_repair $::env(AOE_PORT_HOLD_MARGIN) $::env(AOE_PORT_HOLD_FLOOR) \
    $::env(AOE_PORT_HOLD_ROUNDS) $::env(AOE_PORT_HOLD_SETUP_MARGIN) $::env(AOE_PORT_HOLD_CELLS)
}
