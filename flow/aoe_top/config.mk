export DESIGN_NAME = aoe_top
export DESIGN_NICKNAME = aoe_top
export AOE_LEVEL = top

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

AOE_SDC ?= $(AOE_ROOT)/flow/sdc/aoe_top.sdc

# the partition, from its own build
AOE_PARTITION = $(AOE_BUILD)/aoe_slice
export ADDITIONAL_LEFS += $(AOE_PARTITION)/aoe_slice.lef
export ADDITIONAL_GDS += $(AOE_PARTITION)/6_final.gds
AOE_SLOW_BLOCK_LIBS = $(AOE_PARTITION)/aoe_slice_slow.lib
AOE_FAST_BLOCK_LIBS = $(AOE_PARTITION)/aoe_slice_fast.lib
export SYNTH_BLACKBOXES = aoe_slice

# outline, spine and channels, derived in doc/floorplan.rst
export DIE_AREA = 0 0 326.430 176.850
export CORE_AREA = 0.54 0.54 325.890 176.310
export AOE_CHANNEL = 10
export AOE_MERGE_ROW = 24
export AOE_COMPLETION_GAP = 4.32
export FOOTPRINT_TCL = $(AOE_ROOT)/flow/aoe_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(AOE_ROOT)/flow/aoe_top/macros.tcl
export PDN_TCL = $(AOE_ROOT)/flow/aoe_top/pdn.tcl

# placement
export PLACE_DENSITY = 0.60

# clock tree: a trunk from the clk port balanced to the partitions, trees below its taps
export PRE_CTS_TCL = $(AOE_ROOT)/flow/aoe_top/pre_cts.tcl
# the macros' clock buffers one level above the leaves: beside a leaf they came 40 to 70 ps after the
# flops at global route (top-9, up to 604.5 ps against the 595 ps bound)
export AOE_MACRO_CLOCK_LEVELS_UP = 1
# hold repair after the tree may use the kit's delay cells: on top-10a it took 8,968 BUFx2, on top-10b
# 8,102 HB4xp67 and 77 BUFx2, for +1.9% of area against +2.3%
export AOE_HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# repair_design keeps slew and load 30% and 20% inside the limits on estimated wires: on top-10b,
# repaired on global-route estimates, the extracted layout had 209 pins over the 0.32 ns slew limit at
# the slow corner, up to 0.43 ns (nets from the top to all four partitions, such as ord_drained, and the
# scan_en tree)
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
# fanout bound for every repair from placement on (flow/hooks/floorplan.tcl): rel-2's 38 pins over the fast
# corner's 0.32 ns slew limit lay on nets of up to 103 loads that repair left whole, their slew estimated
# at 143 ps after placement and extracted at 340 ps (runs/closure.rst, rel-3)
export AOE_MAX_FANOUT = 32
# hold margin of the global route's repair (flow/hooks/pre_global_route.tcl), empty for HOLD_SLACK_MARGIN: rel-5
# ran it at 20 ps and the link_wr_data inputs still left the global route without hold buffers and missed hold
# at sign-off by 6.5 ps, against rel-4's 1.9 ps at 10 ps (runs/closure.rst, rel-5)
export PRE_GLOBAL_ROUTE_TCL = $(AOE_ROOT)/flow/hooks/pre_global_route.tcl
export AOE_GRT_HOLD_MARGIN ?=
export POST_GLOBAL_ROUTE_TCL = $(AOE_ROOT)/flow/hooks/global_route.tcl
# input paths leave the global route at their own hold margin, counted as sign-off counts them, by
# delay cells (flow/hooks/port_hold.tcl): rel-4's and rel-5's input paths lost up to 17.0 ps of hold
# from the global route to the routed layout (runs/closure.rst, rel-6), so they get 25 ps where every
# other endpoint keeps the repair's 10; a path whose setup slack takes no delay cell may stay below
# that, and the stage stops if one is left below the floor
export AOE_PORT_HOLD_GROUPS = link_* clk mem_* clk scan_in* clk ring_in_* ring_clk
export AOE_PORT_HOLD_MARGIN = 25
export AOE_PORT_HOLD_FLOOR = 15
export AOE_PORT_HOLD_ROUNDS = 3
# setup slack that a delay cell must leave where it goes (the global route's own repair keeps 0)
export AOE_PORT_HOLD_SETUP_MARGIN = 10

# wire estimates: signal wire capacitance times 1.2 over the platform's, so that the global-route estimate
# is not optimistic against sign-off's extraction (flow/aoe_top/set_rc.tcl, measured on top-10b)
export LAYER_PARASITICS_FILE = $(AOE_ROOT)/flow/aoe_top/set_rc.tcl
export AOE_WIRE_CAP_SCALE = 1.2

# routing: M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
