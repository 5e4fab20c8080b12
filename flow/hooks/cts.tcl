# macro clock pins back on the register tree
source $::env(AOE_ROOT)/flow/hooks/macro_clocks.tcl

# at the top, the taps trimmed to the partitions with the trees built
if { $::env(AOE_LEVEL) eq "top" } {
  source $::env(AOE_ROOT)/flow/aoe_top/trim.tcl
}

# timing repair after the tree against the SDC read again with the tree built, since port
# budgets follow the tree and SDC_FILE is no longer set at this stage
set ::clock_tree_built 1
read_sdc $::env(AOE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_min_period
# Hold repair can run out of buffers (RSZ-0060) with misses left. The flow then goes on, and the
# misses stand in the later reports.
# AOE_HOLD_DELAY_CELLS names delay cells that the hold repair may use, which the platform's
# don't-use list bars with its weak cells: setup is repaired first without them, then hold with them,
# and they are barred again for every later repair. A delay cell gives two to three BUFx2 stages'
# delay in one site row, so ports whose minimum budget sits at the mean arrival need fewer cells.
if { [info exists ::env(AOE_HOLD_DELAY_CELLS)] && $::env(AOE_HOLD_DELAY_CELLS) ne "" } {
  set delay_cells [get_lib_cells $::env(AOE_HOLD_DELAY_CELLS)]
  if { [catch { repair_timing_helper -setup -max_buffer_percent 30 } message] } {
    utl::warn FLW 941 "setup repair after the tree stopped: $message"
  }
  unset_dont_use $delay_cells
  if { [catch { repair_timing_helper -hold -max_buffer_percent 30 } message] } {
    utl::warn FLW 941 "hold repair after the tree stopped: $message"
  }
  set_dont_use $delay_cells
} elseif { [catch { repair_timing_helper -max_buffer_percent 30 } message] } {
  utl::warn FLW 941 "repair after the tree stopped: $message"
}
detailed_placement
check_placement -verbose
