# bad input of tests/cases/eco_promote/run.sh: the promotion as it stood before rel-9, which leaves the
# ECO's 6_final.def and 6_1_merged.gds behind
AOE_LEVELS = aoe_slice aoe_top
AOE_ECO_DIR ?= eco
AOE_ECO_FILES = odb gds v spef sdc
$(addsuffix -eco-promote,$(AOE_LEVELS)): %-eco-promote:
	for suffix in $(AOE_ECO_FILES); do \
		cp $(AOE_BUILD)/$*/6_final.$$suffix $(AOE_BUILD)/$*/6_final_pre_eco.$$suffix && \
		cp $(AOE_BUILD)/$*/$(AOE_ECO_DIR)/6_final.$$suffix $(AOE_BUILD)/$*/6_final.$$suffix || exit 1; \
	done
