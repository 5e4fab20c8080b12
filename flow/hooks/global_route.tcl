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
