# usage: openroad -no_init -exit scripts/check_netlist.tcl, with AOE_NETLIST_ODB and AOE_NETLIST_OUT set
set odb $::env(AOE_NETLIST_ODB)
set out $::env(AOE_NETLIST_OUT)
if {![file exists $odb]} {
    puts "check_netlist: $odb is missing"
    exit 1
}
read_db $odb
source [file join [file dirname [info script]] .. flow hooks net_names.tcl]
file mkdir [file dirname $out]

# physical-only cells have no function, so they stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out
puts "check_netlist: [file tail $odb] -> $out"
