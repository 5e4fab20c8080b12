# one mode's SDC as sign-off reads it, written back with at_mean_arrival resolved into plain commands
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach library $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_ODB)

# The reference pin that at_mean_arrival picks follows the clock arrivals, so the parasitics are read
# before the SDC. With several corners it picks the register nearest the mean at all of them.
read_spef $::env(HANDOFF_SPEF)
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)

# reference pins against each corner's mean arrival, in ps
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  set pin $::clock_arrival::chosen($key)
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
  set offsets {}
  dict for {corner mean} $means {
    lappend offsets $corner [format %+.1f [expr { ([dict get $arrivals $corner] - $mean) * 1e12 }]]
  }
  puts "handoff: reference $clock $label $offsets"
}
puts "handoff: done"
