# hold margin of the global route's timing repair, where the level sets one (AOE_GRT_HOLD_MARGIN, in ps);
# the repair after the tree keeps HOLD_SLACK_MARGIN. ORFS reads the variable when it calls the repair.
# rel-4's top left its global route with hold at +10.0 ps, the margin, on the link_wr_data inputs into
# u_ingress.beat_data, and sign-off read -1.9 ps there at the fast corner after extraction: the clock
# arrivals at those flops and at the port budget's reference flop moved 12 ps apart from the estimate.
if { [info exists ::env(AOE_GRT_HOLD_MARGIN)] && $::env(AOE_GRT_HOLD_MARGIN) ne "" } {
  set ::env(HOLD_SLACK_MARGIN) $::env(AOE_GRT_HOLD_MARGIN)
  puts "hold margin at global route: $::env(HOLD_SLACK_MARGIN) ps"
}
