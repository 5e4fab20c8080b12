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

# Input paths to their own hold margin, as sign-off counts them (flow/hooks/port_hold.tcl), after every
# other step of the stage: on rel-5's global route the legalization and incremental route after the
# tool's repair moved link_wr_data[430]'s input buffer by 0.3 um and cut the path's estimate by 21.7 ps,
# to +3.1 ps, and no later step checked it; rel-4's link_wr_data[418] stood at +11.5 ps against the
# tree stage's reference pin, +9.4 ps as sign-off counts, and lost 16.3 ps to the routed layout
# (runs/closure.rst, rel-6).
if { [info exists ::env(AOE_PORT_HOLD_MARGIN)] && $::env(AOE_PORT_HOLD_MARGIN) ne "" } {
  source $::env(AOE_ROOT)/flow/hooks/port_hold.tcl
  aoe_port_hold_repair $::env(AOE_PORT_HOLD_MARGIN) $::env(AOE_PORT_HOLD_FLOOR) \
    $::env(AOE_PORT_HOLD_ROUNDS) $::env(AOE_PORT_HOLD_SETUP_MARGIN) $::env(AOE_PORT_HOLD_CELLS)
}
