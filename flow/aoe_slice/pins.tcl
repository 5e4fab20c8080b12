source $::env(AOE_ROOT)/flow/hooks/pins.tcl

# every pin on the east edge, which faces the spine in the R0 copies; north to south in data-flow
# order, clock and reset in the middle, scan at the south end
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set bottom [expr { double([$die yMin]) / $units + 0.5 }]
set top [expr { double([$die yMax]) / $units - 0.5 }]
set middle [expr { (double([$die yMin]) + [$die yMax]) / 2 / $units }]

aoe_place_edge east $middle $middle M6 [aoe_signal_pins clk]
aoe_place_edge east $middle $middle M4 [aoe_signal_pins rst_n]

# The M6 supply straps run to the die edge as the partition's supply pins (pdn.tcl), a VSS and a VDD
# strap 0.288 um wide and 0.096 um apart from 0.896 um, every 4.32 um. M6 pins on them shorted.
set ::aoe_pin_keepout(M6) {0.896 4.32 0.672}

set order [aoe_signal_pins {hdr_* cmd_* cpl_* rd_* ord_* cfg_* sts_* scan_en scan_in* scan_out*}]
set half [expr { [llength $order] / 2 }]
aoe_place_edge east [expr { $middle + 0.3 }] $top {M4 M6} [lreverse [lrange $order 0 [expr { $half - 1 }]]]
aoe_place_edge east $bottom [expr { $middle - 0.3 }] {M4 M6} [lreverse [lrange $order $half end]]

aoe_check_pins_placed
