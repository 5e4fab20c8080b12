# A net that has the name of an instance is not legal Verilog, and Verilator stops on it. The top's
# trunk and trim buffers up to 11fe19c named their output nets after themselves; such a net takes
# the suffix _net.
set renamed 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "net names: $renamed nets renamed after instances of the same name"
