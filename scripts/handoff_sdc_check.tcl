# a hand-off SDC read on its level's netlist, without /opt/signoff
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design -no_black_boxes $::env(HANDOFF_TOP)

# every warning between the markers counts
puts "check: sdc begin"
read_sdc $::env(HANDOFF_SDC)
puts "check: sdc end"

puts "check: clocks [llength [all_clocks]]"
puts "handoff: done"
