# scan flops in place of the plain ones, before any timing repair
set ::scan_level $::env(AOE_LEVEL)
set swap $::env(AOE_ROOT)/flow/scan/scan_swap.tcl
if { [file exists $swap] } {
  source $swap
} else {
  utl::warn FLW 920 "$swap is missing: flops stay without scan"
}

# a fanout bound for the flow's repairs, where the level sets one: write_sdc carries it into every later
# stage's constraints; sign-off reads the committed SDC, which has none
if { [info exists ::env(AOE_MAX_FANOUT)] && $::env(AOE_MAX_FANOUT) ne "" } {
  set_max_fanout $::env(AOE_MAX_FANOUT) [current_design]
}
