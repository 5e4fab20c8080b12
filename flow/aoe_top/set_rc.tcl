# The platform's wire RC for estimates, with the capacitance of signal wires raised by AOE_WIRE_CAP_SCALE.
# On top-10b the global-route estimate with the platform's figures was optimistic against sign-off's
# extraction of the routed top: on 40 of sign-off's 200 worst setup endpoints, by 35.7 ps at the median
# and by up to 65.7 ps (u_slice3/hdr_cmp_data[60]: +16.9 ps at global route, -48.8 ps at sign-off, with
# 15 to 21% more load on every net of the path). With capacitance times 1.2 the estimate was at most
# 3.1 ps optimistic and 17.4 ps pessimistic at the median; resistance times 1.3 as well made it only more
# pessimistic (14.7 to 82.9 ps), so resistance stays as the platform gives it (runs/routing.rst).
# The clock's wire figure for estimates before global route (set_wire_rc -clock) stays the platform's.
set ::aoe_wire_cap_scale [expr { [info exists ::env(AOE_WIRE_CAP_SCALE)] ? $::env(AOE_WIRE_CAP_SCALE) : 1.0 }]
rename set_layer_rc aoe_platform_set_layer_rc
rename set_wire_rc aoe_platform_set_wire_rc
proc set_layer_rc { args } {
  set index [lsearch -exact $args -capacitance]
  if { [lsearch -exact $args -layer] >= 0 && $index >= 0 } {
    lset args [expr { $index + 1 }] [expr { [lindex $args [expr { $index + 1 }]] * $::aoe_wire_cap_scale }]
  }
  aoe_platform_set_layer_rc {*}$args
}
proc set_wire_rc { args } {
  set index [lsearch -exact $args -capacitance]
  if { [lsearch -exact $args -signal] >= 0 && $index >= 0 } {
    lset args [expr { $index + 1 }] [expr { [lindex $args [expr { $index + 1 }]] * $::aoe_wire_cap_scale }]
  }
  aoe_platform_set_wire_rc {*}$args
}
try {
  source $::env(PLATFORM_DIR)/setRC.tcl
} finally {
  rename set_layer_rc {}
  rename set_wire_rc {}
  rename aoe_platform_set_layer_rc set_layer_rc
  rename aoe_platform_set_wire_rc set_wire_rc
}
