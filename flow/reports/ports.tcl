# Hold of the input paths at one corner (flow/reports/load.tcl, which reads the SDC afresh in a
# one-corner session, as sign-off does): for each group of AOE_PORT_HOLD_GROUPS, the ten worst hold
# slacks. The offset of the session's reference pin against the one-corner choice
# (flow/hooks/port_hold.tcl) is measured here too, and must be zero in such a session.
source $::env(AOE_ROOT)/flow/reports/load.tcl
source $::env(AOE_ROOT)/flow/hooks/port_hold.tcl
set groups [aoe_port_hold_groups]
if { [dict size $groups] == 0 } {
  utl::error FLW 939 "no port groups: AOE_PORT_HOLD_GROUPS is unset"
}
set report $::env(REPORTS_DIR)/ports_${stage}_$corner.rpt
set stream [open $report w]
puts $stream "input-path hold, $stage, corner $corner, $::aoe_parasitics"
aoe_port_hold_table $groups $stage $stream
close $stream
puts "ports: $report"
