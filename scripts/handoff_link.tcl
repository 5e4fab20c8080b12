# the top linked on the partition's hand-off views and the macro set, in OpenSTA or in OpenROAD
set openroad [expr { [info commands ::ord::get_db] ne "" }]
if { $openroad } {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
}
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)

# every warning between the markers counts
puts "check: link begin"
link_design $::env(HANDOFF_TOP)
puts "check: link end"

set counts {}
set missing {}
foreach instance [get_cells *] {
  set cell [get_property $instance ref_name]
  dict incr counts $cell
  if { [get_property $instance liberty_cell] in {"" NULL} } {
    lappend missing "[get_full_name $instance] ($cell)"
  }
}
puts "check: instances [llength [get_cells *]]"
foreach cell [lsort [dict keys $counts]] {
  if { ![string match *_ASAP7_* $cell] } {
    puts "check: block $cell [dict get $counts $cell]"
  }
}
puts "check: without liberty [llength $missing] [lrange $missing 0 2]"

puts "handoff: done"
