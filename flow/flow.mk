AOE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
AOE_BUILD ?= $(AOE_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
AOE_THREADS ?= 4
AOE_PYTHON ?= python3
AOE_OPENROAD ?= openroad

AOE_MACROS = $(AOE_BUILD)/macros
AOE_MACRO_NAMES = fakeregfile_32x46 fakeregfile_128x64
AOE_MACRO_VIEWS = $(foreach name,$(AOE_MACRO_NAMES),$(AOE_MACROS)/lef/$(name).lef $(AOE_MACROS)/lib/$(name).lib)

AOE_LEVELS = aoe_slice aoe_top
AOE_JSON_aoe_slice ?= $(AOE_ROOT)/designs/aoe_slice.json
AOE_JSON_aoe_top ?= $(AOE_ROOT)/design.json
AOE_SDC_aoe_slice ?= $(AOE_ROOT)/flow/sdc/aoe_slice.sdc
AOE_SDC_aoe_top ?= $(AOE_ROOT)/flow/sdc/aoe_top.sdc

# the platform sets DONT_USE_CELLS itself, so only the command line reaches the flow
AOE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# RTL from the design's JSON, package first, the kit's clock gate in place of the behavioral one
aoe_rtl = $(foreach file,$(shell $(AOE_PYTHON) -c 'import json, sys; \
	files = json.load(open(sys.argv[1]))["files"]; \
	files.sort(key=lambda name: not name.endswith("rtl/aoe_pkg.sv")); \
	print(" ".join("flow/cells/aoe_icg.v" if name.endswith("rtl/aoe_icg.sv") else name for name in files))' $(1)),\
	$(if $(filter /%,$(file)),$(file),$(AOE_ROOT)/$(file)))

# ORFS runs in the level's build folder, which holds its results; logs, reports and objects below it
aoe_orfs = mkdir -p $(AOE_BUILD)/$(1) && cd $(AOE_BUILD)/$(1) && \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(AOE_ROOT)/flow/$(1)/config.mk \
	FLOW_HOME=$(FLOW_HOME) AOE_ROOT=$(AOE_ROOT) AOE_BUILD=$(AOE_BUILD) \
	WORK_HOME=$(AOE_BUILD)/$(1) \
	RESULTS_DIR=$(AOE_BUILD)/$(1) \
	LOG_DIR=$(AOE_BUILD)/$(1)/logs \
	REPORTS_DIR=$(AOE_BUILD)/$(1)/reports \
	OBJECTS_DIR=$(AOE_BUILD)/$(1)/objects \
	NUM_CORES=$(AOE_THREADS) \
	AOE_SDC=$(AOE_SDC_$(1)) \
	DONT_USE_CELLS='$(AOE_DONT_USE)' \
	VERILOG_FILES='$(call aoe_rtl,$(AOE_JSON_$(1)))' \
	$(AOE_ORFS_ARGS)

AOE_STAGES = synth floorplan place cts route finish
AOE_ORFS_TARGET_global-place = 3_3_place_gp
AOE_IMAGE_STAGES = 2_floorplan 3_place 4_cts 6_final
AOE_FROM_finish = finish
AOE_FROM_route = route $(AOE_FROM_finish)
AOE_FROM_cts = cts $(AOE_FROM_route)
AOE_FROM_place = place $(AOE_FROM_cts)
AOE_FROM_floorplan = floorplan $(AOE_FROM_place)
AOE_FROM_synth = synth $(AOE_FROM_floorplan)

.PHONY: macros aoe_slice-views aoe_slice-grid-estimate aoe_slice-size check-floorplan aoe_top-check-settings test-macros test-floorplan-check
.PHONY: $(foreach level,$(AOE_LEVELS),$(addprefix $(level)-,inputs $(AOE_STAGES) global-place do-route images check-floorplan))

# macro set
macros: $(AOE_MACRO_VIEWS)

$(AOE_MACRO_VIEWS) &: $(AOE_ROOT)/scripts/make_macros.py
	$(AOE_PYTHON) $(AOE_ROOT)/scripts/make_macros.py --out $(AOE_MACROS)

# LEVEL-do-route routes from the saved global route to GDS by ORFS's do- targets, which skip the
# date checks, so nothing before it is redone; AOE_ROUTE_ITERATIONS caps detailed routing for a
# pass that is judged as it stands
AOE_DO_route = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# stages: LEVEL-STAGE runs up to that stage (global-place stops after global placement and the scan
# stitch); LEVEL-from-STAGE clears it and the later ones, then runs to AOE_UNTIL (finish)
define aoe_level_rules
$(1)-inputs: macros
	@test -f $(AOE_JSON_$(1)) || { echo "$(AOE_JSON_$(1)) is missing"; exit 1; }
	@test -f $(AOE_SDC_$(1)) || { echo "$(AOE_SDC_$(1)) is missing"; exit 1; }

$(addprefix $(1)-,$(AOE_STAGES) global-place): $(1)-%: $(1)-inputs
	$$(call aoe_orfs,$(1)) $$(or $$(AOE_ORFS_TARGET_$$*),$$*)

$(addprefix $(1)-from-,$(AOE_STAGES)): $(1)-from-%: $(1)-inputs
	$$(call aoe_orfs,$(1)) $$(addprefix clean_,$$(AOE_FROM_$$*))
	$$(call aoe_orfs,$(1)) $$(or $$(AOE_UNTIL),finish)

$(1)-do-route: $(1)-inputs
	$$(call aoe_orfs,$(1)) $(AOE_DO_route) \
		$$(if $$(AOE_ROUTE_ITERATIONS),DETAILED_ROUTE_END_ITERATION=$$(AOE_ROUTE_ITERATIONS))

# one ORFS stage by its do- target, which skips the date checks (aoe_slice-do-5_1_grt)
$(1)-do-%: $(1)-inputs
	$$(call aoe_orfs,$(1)) do-$$*

$(1)-images:
	$$(foreach stage,$$(AOE_IMAGE_STAGES),test ! -f $(AOE_BUILD)/$(1)/$$(stage).odb || \
		AOE_IMAGE=$(AOE_BUILD)/$(1)/$$(stage) QT_QPA_PLATFORM=offscreen \
		$(AOE_OPENROAD) -no_init -exit $(AOE_ROOT)/flow/hooks/images.tcl &&) true
endef
$(foreach level,$(AOE_LEVELS),$(eval $(call aoe_level_rules,$(level))))

# partition views for the top, one OpenROAD session a corner, and the partition's clock insertion,
# to which the top's trunk is balanced; AOE_VIEW_SOURCE=3_place gives early views from the placed
# partition, 4_cts the first ones with a tree
AOE_VIEW_SOURCE ?= 6_final
AOE_SLICE_VIEWS = $(AOE_BUILD)/aoe_slice/aoe_slice.lef \
	$(foreach corner,slow typical fast,$(AOE_BUILD)/aoe_slice/aoe_slice_$(corner).lib)

AOE_VIEW_STAGE_3_place = place
AOE_VIEW_STAGE_4_cts = cts
AOE_VIEW_STAGE_5_route = route
AOE_VIEW_STAGE_6_final = finish

aoe_views = $(call aoe_orfs,aoe_slice) $(AOE_VIEW_STAGE_$(AOE_VIEW_SOURCE)) && \
	$(foreach corner,slow typical fast,$(call aoe_orfs,aoe_slice) run \
	RUN_SCRIPT=$(AOE_ROOT)/flow/aoe_slice/views.tcl RUN_LOG_NAME_STEM=7_views_$(corner) \
	AOE_VIEW_CORNER=$(corner) AOE_VIEW_SOURCE=$(AOE_VIEW_SOURCE) SDC_FOR_VIEWS=1 &&) \
	$(foreach corner,slow fast,$(call aoe_orfs,aoe_slice) run \
	RUN_SCRIPT=$(AOE_ROOT)/flow/hooks/clock_insertion.tcl RUN_LOG_NAME_STEM=7_insertion_$(corner) \
	AOE_INSERTION_CORNER=$(corner) AOE_INSERTION_SOURCE=$(AOE_BUILD)/aoe_slice/$(AOE_VIEW_SOURCE).odb &&) true

aoe_slice-views: aoe_slice-inputs
	$(aoe_views)

$(AOE_SLICE_VIEWS) &: | aoe_slice-inputs
	$(aoe_views)

aoe_top-inputs: $(AOE_SLICE_VIEWS)

# outline of both levels from the partition's synthesis
aoe_slice-size:
	$(AOE_PYTHON) $(AOE_ROOT)/flow/size.py $(AOE_BUILD)/aoe_slice/reports/synth_stat.txt \
		--lef $(FLOW_HOME)/platforms/asap7/lef $(AOE_MACROS)/lef

# floorplan and scan targets, after global placement; CI places only the partition, and holds the
# top to its settings
AOE_CHECK_STAGE ?= 3_3_place_gp

check-floorplan: aoe_slice-check-floorplan aoe_top-check-settings

$(foreach level,$(AOE_LEVELS),$(level)-check-floorplan): %-check-floorplan:
	$(AOE_PYTHON) $(AOE_ROOT)/scripts/check_floorplan.py --level $* \
		--odb $(AOE_BUILD)/$*/$(AOE_CHECK_STAGE).odb --config $(AOE_ROOT)/flow/$*/config.mk \
		--lef $(FLOW_HOME)/platforms/asap7/lef $(AOE_MACROS)/lef $(if $(filter aoe_top,$*),$(AOE_BUILD)/aoe_slice/aoe_slice.lef) \
		--chains $(AOE_BUILD)/$*/scan_chains.json \
		$(if $(filter aoe_top,$*),--partition-chains $(AOE_BUILD)/aoe_slice/scan_chains.json)

aoe_top-check-settings:
	$(AOE_PYTHON) $(AOE_ROOT)/scripts/check_floorplan.py --level aoe_top --settings-only \
		--config $(AOE_ROOT)/flow/aoe_top/config.mk --partition-config $(AOE_ROOT)/flow/aoe_slice/config.mk

# tests
test-macros: macros
	bash $(AOE_ROOT)/tests/cases/macro_64x64/run.sh $(AOE_MACROS)

test-floorplan-check: macros
	AOE_MACROS=$(AOE_MACROS) bash $(AOE_ROOT)/tests/cases/floorplan_bad/run.sh

# placed timing, one corner a session
$(addsuffix -report-place,$(AOE_LEVELS)): %-report-place:
	$(foreach corner,slow fast,$(call aoe_orfs,$*) run \
	RUN_SCRIPT=$(AOE_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_$(corner) \
	AOE_REPORT_CORNER=$(corner) &&) true

test-place-checks:
	bash $(AOE_ROOT)/tests/cases/place_checks/run.sh $(AOE_BUILD)/aoe_slice/3_3_place_gp.odb

# drop estimate of the placed partition at other core M5 pitches, one session a pitch
AOE_GRID_PITCHES ?= 1.08 2.16 4.32
aoe_slice-grid-estimate: aoe_slice-inputs
	$(foreach pitch,$(AOE_GRID_PITCHES),$(call aoe_orfs,aoe_slice) run \
	RUN_SCRIPT=$(AOE_ROOT)/flow/aoe_slice/grid_estimate.tcl RUN_LOG_NAME_STEM=3_grid_$(pitch) \
	AOE_GRID_PITCH=$(pitch) &&) true

# reports on one stage's database (AOE_REPORT_STAGE), one OpenROAD session a corner (flow/reports):
# LEVEL-report-sync lists every synchronizer stage's clock pin with its leaf buffer, LEVEL-report-slew
# every pin over 256 ps or its Liberty limit with its net, fanout and driver, LEVEL-report-ports the ten
# worst hold slacks of each input-port group
AOE_REPORT_STAGE ?= 5_1_grt
AOE_REPORT_CORNERS ?= slow typical fast
$(foreach level,$(AOE_LEVELS),$(foreach report,sync slew ports,$(level)-report-$(report))): %: | macros
	$(foreach corner,$(AOE_REPORT_CORNERS),$(call aoe_orfs,$(firstword $(subst -report-, ,$*))) run \
	RUN_SCRIPT=$(AOE_ROOT)/flow/reports/$(lastword $(subst -report-, ,$*)).tcl \
	RUN_LOG_NAME_STEM=report_$(lastword $(subst -report-, ,$*))_$(AOE_REPORT_STAGE)_$(corner) \
	AOE_REPORT_CORNER=$(corner) AOE_REPORT_STAGE=$(AOE_REPORT_STAGE) &&) true
