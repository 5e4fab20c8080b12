AOE_ECO_SOURCE ?= 6_final
AOE_ECO_DIR ?= eco
AOE_ECO_MODE ?= repair
AOE_ECO_TIMING ?= 1
AOE_ECO_HOLD ?= 1
AOE_ECO_PATH_MARGIN ?= 3
AOE_ECO_PATH_CELLS ?=
AOE_ECO_MARKERS ?=
AOE_ECO_CLOCK_CEILING ?= 590
AOE_ECO_CLOCK_SLEW ?= 58

# margins of the Vt swap in ps, below the flow's hold margin because the swap reads extracted wires
SETUP_SLACK_MARGIN ?= 5
HOLD_SLACK_MARGIN ?= 4

# more setup margin at the partitions' inputs, whose views carry no derate (flow/eco/eco_vt.tcl)
AOE_ECO_BLOCK_MASTERS ?= aoe_slice
AOE_ECO_BLOCK_MARGIN ?= 0

aoe_eco_orfs = $(call aoe_orfs,$(1)) \
	RESULTS_DIR=$(AOE_BUILD)/$(1)/$(AOE_ECO_DIR) \
	LOG_DIR=$(AOE_BUILD)/$(1)/$(AOE_ECO_DIR)/logs \
	REPORTS_DIR=$(AOE_BUILD)/$(1)/$(AOE_ECO_DIR)/reports \
	OBJECTS_DIR=$(AOE_BUILD)/$(1)/$(AOE_ECO_DIR)/objects

.PHONY: $(addsuffix -eco,$(AOE_LEVELS))

# LEVEL-eco repairs build/LEVEL/$(AOE_ECO_SOURCE).odb against the level's 6_final.spef (5_4_eco),
# routes the nets that changed (5_5_eco_route), runs ORFS's finish, reads the result's timing
# (6_eco_timing) and writes its GDS, all in build/LEVEL/$(AOE_ECO_DIR); AOE_ECO_TIMING=0 keeps the
# repair to slew, capacitance and fanout (SLEW_MARGIN on make's command line reaches it); it needs flow.mk's
# variables, and a margin on make's command line (HOLD_SLACK_MARGIN=12) reaches the repair.
# AOE_ECO_MODE=vt swaps cells between R, L and SL in place of the repair (5_4_eco_vt); hold misses
# left after the swaps get delay cells (AOE_ECO_HOLD_CELLS), whose nets 5_5_eco_route routes.
# AOE_ECO_MODE=path makes each logic cell on the slow corner's paths below AOE_ECO_PATH_MARGIN ps SLVT,
# delay cells aside, with no route (5_4_eco_path), and each cell listed in AOE_ECO_PATH_CELLS (the flat
# timing check's slow_func.path_cells).
# AOE_ECO_MODE=reroute routes again, with no net held, both nets of every marker in AOE_ECO_MARKERS (the
# violations.txt of sign-off's routing check) (5_4_eco_reroute).
# AOE_ECO_MODE=clock takes trim stages out of the top's clock branches whose latest sink is over
# AOE_ECO_CLOCK_CEILING ps at the slow corner, and splits leaf nets with a clock pin over
# AOE_ECO_CLOCK_SLEW ps (5_4_eco_clock).
define aoe_eco_rules
$(1)-eco:
	@test -f $(AOE_BUILD)/$(1)/$(AOE_ECO_SOURCE).odb || { echo "$(AOE_BUILD)/$(1)/$(AOE_ECO_SOURCE).odb is missing"; exit 1; }
	@test -f $(AOE_BUILD)/$(1)/6_final.spef || { echo "$(AOE_BUILD)/$(1)/6_final.spef is missing"; exit 1; }
ifeq ($(AOE_ECO_MODE),path)
	$$(call aoe_eco_orfs,$(1)) run RUN_SCRIPT=$(AOE_ROOT)/flow/eco/eco_path.tcl RUN_LOG_NAME_STEM=5_4_eco_path \
		AOE_ECO_SOURCE=$(AOE_BUILD)/$(1)/$(AOE_ECO_SOURCE).odb AOE_ECO_SPEF=$(AOE_BUILD)/$(1)/6_final.spef \
		AOE_ECO_PATH_MARGIN=$(AOE_ECO_PATH_MARGIN) AOE_ECO_PATH_CELLS=$(AOE_ECO_PATH_CELLS)
else ifeq ($(AOE_ECO_MODE),clock)
	$$(call aoe_eco_orfs,$(1)) run RUN_SCRIPT=$(AOE_ROOT)/flow/eco/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_eco_clock \
		AOE_ECO_SOURCE=$(AOE_BUILD)/$(1)/$(AOE_ECO_SOURCE).odb AOE_ECO_SPEF=$(AOE_BUILD)/$(1)/6_final.spef \
		AOE_ECO_CLOCK_CEILING=$(AOE_ECO_CLOCK_CEILING) AOE_ECO_CLOCK_SLEW=$(AOE_ECO_CLOCK_SLEW)
	$$(call aoe_eco_orfs,$(1)) run RUN_SCRIPT=$(AOE_ROOT)/flow/eco/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route \
		AOE_ECO_HOLD=$(AOE_ECO_HOLD)
else ifeq ($(AOE_ECO_MODE),reroute)
	$$(call aoe_eco_orfs,$(1)) run RUN_SCRIPT=$(AOE_ROOT)/flow/eco/eco_reroute.tcl RUN_LOG_NAME_STEM=5_4_eco_reroute \
		AOE_ECO_SOURCE=$(AOE_BUILD)/$(1)/$(AOE_ECO_SOURCE).odb AOE_ECO_MARKERS=$(abspath $(AOE_ECO_MARKERS))
	$$(call aoe_eco_orfs,$(1)) run RUN_SCRIPT=$(AOE_ROOT)/flow/eco/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route \
		AOE_ECO_HOLD=0
else ifeq ($(AOE_ECO_MODE),vt)
	$$(call aoe_eco_orfs,$(1)) run RUN_SCRIPT=$(AOE_ROOT)/flow/eco/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt \
		AOE_ECO_SOURCE=$(AOE_BUILD)/$(1)/$(AOE_ECO_SOURCE).odb AOE_ECO_SPEF=$(AOE_BUILD)/$(1)/6_final.spef \
		SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) \
		AOE_ECO_BLOCK_MASTERS='$(AOE_ECO_BLOCK_MASTERS)' AOE_ECO_BLOCK_MARGIN=$(AOE_ECO_BLOCK_MARGIN)
	if test -f $(AOE_BUILD)/$(1)/$(AOE_ECO_DIR)/5_4_eco.odb; then \
		$$(call aoe_eco_orfs,$(1)) run RUN_SCRIPT=$(AOE_ROOT)/flow/eco/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route; \
	fi
else
	$$(call aoe_eco_orfs,$(1)) run RUN_SCRIPT=$(AOE_ROOT)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		AOE_ECO_SOURCE=$(AOE_BUILD)/$(1)/$(AOE_ECO_SOURCE).odb AOE_ECO_SPEF=$(AOE_BUILD)/$(1)/6_final.spef \
		AOE_ECO_TIMING=$(AOE_ECO_TIMING)
	$$(call aoe_eco_orfs,$(1)) run RUN_SCRIPT=$(AOE_ROOT)/flow/eco/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route \
		AOE_ECO_HOLD=$(AOE_ECO_HOLD)
endif
	$$(call aoe_eco_orfs,$(1)) do-finish
	$$(call aoe_eco_orfs,$(1)) run RUN_SCRIPT=$(AOE_ROOT)/flow/eco/eco_timing.tcl RUN_LOG_NAME_STEM=6_eco_timing
	$$(call aoe_eco_orfs,$(1)) do-gds
endef
$(foreach level,$(AOE_LEVELS),$(eval $(call aoe_eco_rules,$(level))))

# LEVEL-eco-promote puts the ECO's database set in the level's place, where sign-off, the own checks
# and the hand-off read it; the set it replaced is kept as 6_final_pre_eco.*. The DEF and the merged
# GDS go with it: ORFS's finish target merges the GDS again from 6_final.def on every call (its
# merge rule has a phony prerequisite), and make aoe_slice-views calls it, so a DEF left behind put
# the layout from before the ECO into 6_final.gds, and into the top's GDS with it (rel-9).
AOE_ECO_FILES = odb gds v spef sdc def
.PHONY: $(addsuffix -eco-promote,$(AOE_LEVELS))
$(addsuffix -eco-promote,$(AOE_LEVELS)): %-eco-promote:
	@for file in $(addprefix 6_final.,$(AOE_ECO_FILES)) 6_1_merged.gds; do \
		test -f $(AOE_BUILD)/$*/$(AOE_ECO_DIR)/$$file || { echo "$(AOE_BUILD)/$*/$(AOE_ECO_DIR)/$$file is missing"; exit 1; }; \
	done
	for suffix in $(AOE_ECO_FILES); do \
		cp $(AOE_BUILD)/$*/6_final.$$suffix $(AOE_BUILD)/$*/6_final_pre_eco.$$suffix && \
		cp $(AOE_BUILD)/$*/$(AOE_ECO_DIR)/6_final.$$suffix $(AOE_BUILD)/$*/6_final.$$suffix || exit 1; \
	done
	cp $(AOE_BUILD)/$*/$(AOE_ECO_DIR)/6_1_merged.gds $(AOE_BUILD)/$*/6_1_merged.gds

# the promotion on a folder of stand-in files, where a file left behind shows as the wrong text
.PHONY: test-eco-promote
test-eco-promote:
	bash $(AOE_ROOT)/tests/cases/eco_promote/run.sh

# the Vt swap's layout check fed a toy block with one good and five bad edits
.PHONY: test-eco
test-eco:
	bash $(AOE_ROOT)/tests/cases/eco_vt_bad/run.sh
