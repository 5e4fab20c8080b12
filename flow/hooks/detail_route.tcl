# PRE_DETAIL_ROUTE_TCL: the detailed router's pass schedule without its third pass that rips up and
# reroutes every window, sourced with AOE_ROUTE_SCHEDULE=short (flow/common.mk; runs/closure.rst, The
# router's pass schedule).
#
# The router's stock schedule starts with three passes that reroute every window that holds a marker
# (passes 0 to 2), then goes on with passes that rip up only the nets in a marker. On the top, every
# window holds a marker after the second pass, so the third one costs as much as the first: in rel-1 it
# took 44 min to go from 6,811 violations to 5,345, where the next pass, rerouting only the nets in a
# marker, went from 5,345 to 223 in 25 min. This schedule is the stock one with that third pass left
# out, given to the router one pass at a time (detailed_route -single_step_dr, drt::step_dr,
# drt::step_end), and it stops at the first pass that leaves no violation, as the stock one does.
#
# Each row is one pass: window size, offset, maze iterations, route shape cost, marker cost, fixed
# shape cost, marker decay, rip-up mode (1 every net, 0 the nets in a marker, 2 the nets near one),
# follow the guides. The costs are the router's defaults (route shape 8, marker 32), as in its stock
# schedule; the rows after the second are its rows 3 to 64.
#
# Only the first call takes this schedule; a later one (an ECO's incremental route) runs the stock one.

set ::aoe_drt_schedule {
  {7  0  3   8   0   8 0.950 1 1}
  {7 -2  3   8   8   8 0.950 1 1}
  {7  0  8   8  32  16 0.950 0 0}
  {7 -1  8   8  32  16 0.950 0 0}
  {7 -2  8   8  32  16 0.950 0 0}
  {7 -3  8   8  32  16 0.950 0 0}
  {7 -4  8   8  32  16 0.950 0 0}
  {7 -5  8   8  32  16 0.950 0 0}
  {7 -6  8   8  32  16 0.950 0 0}
  {7  0  8  16  32  24 0.950 0 0}
  {7 -1  8  16  32  24 0.950 0 0}
  {7 -2  8  16  32  24 0.950 0 0}
  {7 -3  8  16  32  24 0.950 0 0}
  {7 -4  8  16  32  24 0.950 0 0}
  {7 -5  8  16  32  32 0.950 0 0}
  {7 -6  8  16  32  32 0.950 0 0}
  {7 -3  8   8  32  32 0.950 1 0}
  {7  0  8  32  32  32 0.950 0 0}
  {7 -1  8  32  32  32 0.950 0 0}
  {7 -2  8  32  32  80 0.950 0 0}
  {7 -3  8  32  32  80 0.950 0 0}
  {7 -4  8  32  32  80 0.950 0 0}
  {7 -5  8   8  32  80 0.950 2 0}
  {7 -6  8  32  32  80 0.950 0 0}
  {5 -2  8   8  32  80 0.950 1 0}
  {7  0  8  64  64  80 0.950 0 0}
  {7 -1  8  64  64  80 0.950 0 0}
  {7 -2  8  64  64  80 0.950 0 0}
  {7 -3  8  64  64  80 0.950 0 0}
  {7 -4  8   8  32 400 0.950 2 0}
  {7 -5  8  64  64 400 0.950 0 0}
  {7 -6  8  64  64 400 0.950 0 0}
  {3 -1  8   8  32 400 0.950 1 0}
  {7  0  8 128 128 400 0.950 0 0}
  {7 -1  8 128 128 400 0.950 0 0}
  {7 -2  8 128 128 400 0.950 0 0}
  {7 -3  8   8  32 400 0.950 2 0}
  {7 -4  8 128 128 400 0.950 0 0}
  {7 -5  8 128 128 400 0.950 0 0}
  {7 -6  8 128 128 800 0.990 0 0}
  {3 -2  8   8  32 800 0.990 1 0}
  {7  0 16 128 128 800 0.990 0 0}
  {7 -1 16 128 128 800 0.990 0 0}
  {7 -2 16   8  32 800 0.990 2 0}
  {7 -3 16 128 128 800 0.990 0 0}
  {7 -4 16 128 128 800 0.990 0 0}
  {7 -5 16 128 128 800 0.990 0 0}
  {7 -6 16 128 128 800 0.990 0 0}
  {3  0  8   8  32 800 0.990 1 0}
  {7  0 32 256 256 800 0.999 0 0}
  {7 -1 32   8  32 800 0.999 2 0}
  {7 -2 32 256 256 800 0.999 0 0}
  {7 -3 32 256 256 800 0.999 0 0}
  {7 -4 32 256 256 800 0.999 0 0}
  {7 -5 32 256 256 800 0.999 0 0}
  {7 -6 32 256 256 800 0.999 0 0}
  {3 -1  8   8  32 800 0.999 1 0}
  {7  0 64   8  32 800 0.999 2 0}
  {7 -1 64 512 512 800 0.999 0 0}
  {7 -2 64 512 512 800 0.999 0 0}
  {7 -3 64 512 512 800 0.999 0 0}
  {7 -4 64 512 512 800 0.999 0 0}
  {7 -5 64 512 512 800 0.999 0 0}
  {7 -6 64 512 512 800 0.999 0 0}
}

if { [llength [info commands ::aoe_detailed_route_stock]] == 0 } {
  rename ::detailed_route ::aoe_detailed_route_stock
  set ::aoe_drt_scheduled 0
  proc ::detailed_route { args } {
    if { $::aoe_drt_scheduled } {
      return [::aoe_detailed_route_stock {*}$args]
    }
    set ::aoe_drt_scheduled 1
    # -droute_end_iter N stops after pass N, as in the stock schedule
    set last [llength $::aoe_drt_schedule]
    set at [lsearch -exact $args -droute_end_iter]
    if { $at >= 0 } {
      set last [expr { min($last - 1, [lindex $args [expr { $at + 1 }]]) }]
    }
    ::aoe_detailed_route_stock -single_step_dr {*}$args
    set pass 0
    foreach row [lrange $::aoe_drt_schedule 0 $last] {
      drt::step_dr {*}$row
      set left [drt::detailed_route_num_drvs]
      utl::report "aoe schedule: pass $pass ([lindex $row 7] rip-up mode) left $left violations"
      incr pass
      if { $left == 0 } {
        break
      }
    }
    drt::step_end
  }
}
