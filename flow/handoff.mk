AOE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
AOE_BUILD ?= $(AOE_ROOT)/build
AOE_MACROS ?= $(AOE_BUILD)/macros
AOE_PYTHON ?= python3

# inputs: each level's final databases, and the run they came from for the manifest
HANDOFF_OUT ?= $(AOE_BUILD)/handoff
HANDOFF_SLICE_DIR ?= $(AOE_BUILD)/aoe_slice
HANDOFF_TOP_DIR ?= $(AOE_BUILD)/aoe_top
HANDOFF_SLICE_RUN ?=
HANDOFF_TOP_RUN ?=
HANDOFF_SESSIONS ?= 2
HANDOFF_TIMEOUT ?= 7200

.PHONY: handoff handoff-views handoff-check test-handoff

handoff_views = $(AOE_PYTHON) $(AOE_ROOT)/scripts/handoff_views.py --out $(HANDOFF_OUT) \
	--slice-dir $(HANDOFF_SLICE_DIR) --top-dir $(HANDOFF_TOP_DIR) \
	--slice-run '$(HANDOFF_SLICE_RUN)' --top-run '$(HANDOFF_TOP_RUN)' \
	--macros $(AOE_MACROS) --sdc-dir $(AOE_ROOT)/flow/sdc --sessions $(HANDOFF_SESSIONS) --timeout $(HANDOFF_TIMEOUT)

handoff_check = $(AOE_PYTHON) $(AOE_ROOT)/scripts/handoff_check.py --handoff $(HANDOFF_OUT) \
	--macros $(AOE_MACROS) --slice-sdc $(AOE_ROOT)/flow/sdc/aoe_slice.sdc --work $(HANDOFF_OUT)/check \
	--summary $(HANDOFF_OUT)/CHECKS.txt --sessions $(HANDOFF_SESSIONS) --timeout $(HANDOFF_TIMEOUT)

# The checks run whatever the views gave, so that a failed view shows in them too.
handoff:
	@rm -f $(HANDOFF_OUT)/CHECKS.txt; status=0; $(handoff_views) || status=1; \
	$(handoff_check) || status=1; \
	for level in aoe_slice aoe_top; do echo; cat $(HANDOFF_OUT)/$$level/MANIFEST.txt || status=1; done; \
	echo; cat $(HANDOFF_OUT)/CHECKS.txt || status=1; \
	exit $$status

handoff-views:
	$(handoff_views)

handoff-check:
	$(handoff_check)

# the toy hand-off reads the macro set's Liberty views
test-handoff: macros
	AOE_MACROS=$(AOE_MACROS) bash $(AOE_ROOT)/tests/cases/handoff_bad/run.sh
