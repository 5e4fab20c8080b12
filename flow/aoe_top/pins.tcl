source $::env(AOE_ROOT)/flow/hooks/pins.tcl

# link pins on the north edge and memory pins on the south edge, over the spine and its two
# channels; ring and scan pins on the west edge in the middle channel; clk and rst_n at the
# southwest corner, where the south channel starts
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr { double([$die xMax]) / $units }]
set height [expr { double([$die yMax]) / $units }]
set left [expr { double([$core xMin]) / $units }]
set bottom [expr { double([$core yMin]) / $units }]
set channel $::env(AOE_CHANNEL)

# the partition's outline, from its abstract
set partition [[ord::get_db] findMaster aoe_slice]
set partition_width [expr { double([$partition getWidth]) / $units }]
set partition_height [expr { double([$partition getHeight]) / $units }]
set spine_left [expr { $left + $partition_width }]
set spine_right [expr { $width - $left - $partition_width }]

aoe_place_edge north $spine_left $spine_right {M5 M7} [aoe_signal_pins {link_req_* link_wr_* link_cpl_*}]
# The memory pins stop 5 um short of the partitions. Pins beside a partition's corner can leave
# only westward or eastward through the south channel's end, where global routing overflowed.
# Each memory bus is spread over the whole span: with the buses side by side, mem_rd_data's 512
# pins stood in the east third, and the return-data registers with their hold cells behind them
# filled 86% of the band x 185 to 205 um, y 0 to 12 um on top-10b (8% at x 120 to 140 um), where
# 104 of the 302 router violations that its capped route left stood (runs/routing.rst).
set memory_margin 5.0
aoe_place_edge south [expr { $spine_left + $memory_margin }] [expr { $spine_right - $memory_margin }] {M5 M7} \
  [aoe_spread_buses [aoe_signal_pins {mem_req_* mem_wr_* mem_rd_*}]]

set middle_low [expr { $bottom + $channel + $partition_height }]
set middle_high [expr { $height - $bottom - $partition_height }]
aoe_place_edge west [expr { $middle_low + 0.5 }] [expr { $middle_high - 0.5 }] {M4 M6} \
  [aoe_signal_pins {ring_clk ring_rst_n ring_in_* ring_out_* scan_en scan_in* scan_out*}]

aoe_place_edge south [expr { $left + 1 }] [expr { $left + 3 }] {M7 M5} [aoe_signal_pins {clk rst_n}]

aoe_check_pins_placed
