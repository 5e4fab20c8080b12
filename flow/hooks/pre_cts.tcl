# clock wires on M5, whose resistance is about a third of the platform's estimate
set_wire_rc -clock -layer M5

# The fakeregfile clock pins leave the clock net while the tree is built and join the register
# tree afterwards; on a tree of their own they were clocked well ahead of the flops.
set ::aoe_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fakeregfile_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] ni {rclk wclk} || [$iterm getNet] eq "NULL" } {
      continue
    }
    lappend ::aoe_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "[llength $::aoe_macro_clocks] macro clock pins held off the tree"
