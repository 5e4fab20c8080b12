# hold margin of the global route's timing repair, where the level sets one (AOE_GRT_HOLD_MARGIN, in ps);
# the repair after the tree keeps HOLD_SLACK_MARGIN. ORFS reads the variable when it calls the repair.
# rel-5 ran it at 20 ps (rel-4 at the flow's 10): the link_wr_data inputs into u_ingress.beat_data still left
# the global route without a hold buffer and missed hold at sign-off by 6.5 ps (runs/closure.rst, rel-5), so
# the top leaves it unset.
if { [info exists ::env(AOE_GRT_HOLD_MARGIN)] && $::env(AOE_GRT_HOLD_MARGIN) ne "" } {
  set ::env(HOLD_SLACK_MARGIN) $::env(AOE_GRT_HOLD_MARGIN)
  puts "hold margin at global route: $::env(HOLD_SLACK_MARGIN) ps"
}
