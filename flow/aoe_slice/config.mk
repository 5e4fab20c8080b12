export DESIGN_NAME = aoe_slice
export DESIGN_NICKNAME = aoe_slice
export AOE_LEVEL = slice

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

AOE_SDC ?= $(AOE_ROOT)/flow/sdc/aoe_slice.sdc

# outline and macro columns, derived in doc/floorplan.rst
export AOE_UTILIZATION = 54
export DIE_AREA = 0 0 102.654 78.030
export CORE_AREA = 0.54 0.54 102.114 77.490
export AOE_MACRO_GAP = 6.88
export FOOTPRINT_TCL = $(AOE_ROOT)/flow/aoe_slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(AOE_ROOT)/flow/aoe_slice/macros.tcl
export PDN_TCL = $(AOE_ROOT)/flow/aoe_slice/pdn.tcl

# placement
export PLACE_DENSITY = 0.64

# routing: M7 and above belong to the top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(AOE_ROOT)/flow/aoe_slice/global_route.tcl
