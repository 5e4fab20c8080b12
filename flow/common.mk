AOE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
AOE_BUILD ?= $(AOE_ROOT)/build
export AOE_ROOT AOE_BUILD

export PLATFORM = asap7

# macro set
AOE_MACROS ?= $(AOE_BUILD)/macros
AOE_MACRO_NAMES ?= fakeregfile_32x46 fakeregfile_128x64
AOE_MACRO_LIBS = $(foreach name,$(AOE_MACRO_NAMES),$(AOE_MACROS)/lib/$(name).lib)
export ADDITIONAL_LEFS += $(foreach name,$(AOE_MACRO_NAMES),$(AOE_MACROS)/lef/$(name).lef)
export ADDITIONAL_LIBS += $(AOE_MACRO_LIBS) $(AOE_SLOW_BLOCK_LIBS)
export GDS_ALLOW_EMPTY = fakeregfile_.*

# corners: the macros have a typical view only, derated in the SDC
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(AOE_MACRO_LIBS) $(AOE_SLOW_BLOCK_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(AOE_MACRO_LIBS) $(AOE_FAST_BLOCK_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# constraints: SDC_FILE is gone after CTS, so the hooks read AOE_SDC
export SDC_FILE = $(AOE_SDC)
export AOE_SDC

# floorplan
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL ?= $(AOE_ROOT)/flow/hooks/floorplan.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(AOE_ROOT)/flow/hooks/global_place.tcl

# clock tree: BUFx12 on M5 wires, macro clock pins off the tree while it is built; timing is
# repaired in the hook, with the SDC read again
export PRE_CTS_TCL ?= $(AOE_ROOT)/flow/hooks/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(AOE_ROOT)/flow/hooks/cts.tcl
export HOLD_SLACK_MARGIN = 10
# delay cells, smallest first, that the input paths' hold step at global route (flow/hooks/port_hold.tcl)
# and the ECO's hold move (flow/eco/eco_vt.tcl) insert before an endpoint; R is the slowest flavour
export AOE_PORT_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export AOE_ECO_HOLD_CELLS = $(AOE_PORT_HOLD_CELLS)
export SETUP_SLACK_MARGIN = 0

# final report
export PRE_FINAL_REPORT_TCL = $(AOE_ROOT)/flow/hooks/final_report.tcl
export SKIP_REPORT_METRICS ?= 1

# detailed routing: AOE_ROUTE_SCHEDULE=short (the default) leaves out the router's third pass over every
# window (flow/hooks/detail_route.tcl), which shortened the top's route by 29 min and the partition's by
# about 25 at rel-1's speed (top-16, slice-7); rel-2's partition on it was byte for byte slice-7's and
# signed off, and rel-2's top misses were traced to placement and wire estimates, not to the schedule
# (runs/closure.rst, rel-2 and rel-3); AOE_ROUTE_SCHEDULE=stock keeps the router's own schedule
AOE_ROUTE_SCHEDULE ?= short
ifeq ($(AOE_ROUTE_SCHEDULE),short)
export PRE_DETAIL_ROUTE_TCL = $(AOE_ROOT)/flow/hooks/detail_route.tcl
endif
