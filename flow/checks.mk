AOE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
AOE_BUILD ?= $(AOE_ROOT)/build
AOE_MACROS ?= $(AOE_BUILD)/macros
AOE_THREADS ?= 4
AOE_PYTHON ?= python3
AOE_OPENROAD ?= openroad

CHECKS = scan-shift x-reset flat-timing slvt utilization clock-flat
CHECKS_OUT ?= $(AOE_BUILD)/checks
CHECK_TIMEOUT ?= 3600

# inputs: the final views by default; CHECK_STAGE=3_place (or 4_cts, 5_route) takes netlists written from
# that stage's databases into build/checks/netlists
CHECK_STAGE ?= 6_final
ifeq ($(CHECK_STAGE),6_final)
CHECK_TOP_NETLIST ?= $(AOE_BUILD)/aoe_top/6_final.v
CHECK_SLICE_NETLIST ?= $(AOE_BUILD)/aoe_slice/6_final.v
else
CHECK_TOP_NETLIST ?= $(CHECKS_OUT)/netlists/aoe_top_$(CHECK_STAGE).v
CHECK_SLICE_NETLIST ?= $(CHECKS_OUT)/netlists/aoe_slice_$(CHECK_STAGE).v
endif
CHECK_TOP_SPEF ?= $(AOE_BUILD)/aoe_top/$(CHECK_STAGE).spef
CHECK_SLICE_SPEF ?= $(AOE_BUILD)/aoe_slice/$(CHECK_STAGE).spef
CHECK_SLICE_ODB ?= $(AOE_BUILD)/aoe_slice/$(CHECK_STAGE).odb
CHECK_TOP_CHAINS ?= $(AOE_BUILD)/aoe_top/scan_chains.json
CHECK_SLICE_CHAINS ?= $(AOE_BUILD)/aoe_slice/scan_chains.json
CHECK_TOP_SYNTH ?= $(AOE_BUILD)/aoe_top/1_2_yosys.v
CHECK_SLICE_SYNTH ?= $(AOE_BUILD)/aoe_slice/1_2_yosys.v
CHECK_SDC_FUNC ?= $(AOE_ROOT)/flow/sdc/aoe_top.sdc
CHECK_SDC_SHIFT ?= $(AOE_ROOT)/flow/sdc/aoe_top_shift.sdc
CHECK_MODELS = $(foreach name,fakeregfile_32x46 fakeregfile_128x64,$(AOE_ROOT)/sim/$(name).v)
CHECK_MACRO_LIBS = $(foreach name,fakeregfile_32x46 fakeregfile_128x64,$(AOE_MACROS)/lib/$(name).lib)
# cell models from the Liberty, made by the first simulation that needs them
CHECK_CELLS = $(CHECKS_OUT)/cells/asap7_cells.v

.PHONY: checks test-checks check-netlists $(addprefix check-,$(CHECKS))

# A check's output goes to build/checks/NAME.log and its verdict to NAME.summary. A run that ends
# without a PASS or FAIL line, or a PASS with a failing exit, counts as a failure.
define check_verdict
	@mkdir -p $(CHECKS_OUT)
	@set -o pipefail; { $(2); } 2>&1 | tee $(CHECKS_OUT)/$(1).log; status=$$?; \
	line=$$(grep -E '^(PASS|FAIL) $(1):' $(CHECKS_OUT)/$(1).log | tail -1); \
	if [ -z "$$line" ]; then line="FAIL $(1): no verdict, exit $$status"; fi; \
	if [ $$status -ne 0 ] && [ "$${line%% *}" = PASS ]; then line="FAIL $(1): exit $$status after $$line"; fi; \
	echo "$$line" > $(CHECKS_OUT)/$(1).summary; \
	[ "$${line%% *}" = PASS ]
endef

# netlists from a stage's databases, written again when a database is newer
check_netlist = if [ -f $(AOE_BUILD)/$(1)/$(CHECK_STAGE).odb ] && \
	[ $(AOE_BUILD)/$(1)/$(CHECK_STAGE).odb -nt $(CHECKS_OUT)/netlists/$(1)_$(CHECK_STAGE).v ]; then \
	AOE_NETLIST_ODB=$(AOE_BUILD)/$(1)/$(CHECK_STAGE).odb AOE_NETLIST_OUT=$(CHECKS_OUT)/netlists/$(1)_$(CHECK_STAGE).v \
	timeout 900 $(AOE_OPENROAD) -no_init -exit $(AOE_ROOT)/scripts/check_netlist.tcl > $(CHECKS_OUT)/netlists/$(1).log 2>&1 || \
	echo "check_netlist: $(1) failed, see $(CHECKS_OUT)/netlists/$(1).log"; fi

check-netlists:
	@mkdir -p $(CHECKS_OUT)/netlists
	@$(if $(filter-out 6_final,$(CHECK_STAGE)),$(call check_netlist,aoe_top); $(call check_netlist,aoe_slice),true)

# scan shift through every chain, Verilator
check-scan-shift: check-netlists
	$(call check_verdict,scan-shift,$(AOE_PYTHON) $(AOE_ROOT)/scripts/check_scan_shift.py \
		--top-netlist $(CHECK_TOP_NETLIST) --slice-netlist $(CHECK_SLICE_NETLIST) \
		--top-chains $(CHECK_TOP_CHAINS) --slice-chains $(CHECK_SLICE_CHAINS) --macro-models $(CHECK_MODELS) \
		--cells $(CHECK_CELLS) --work $(CHECKS_OUT)/scan_shift --threads $(AOE_THREADS) --timeout $(CHECK_TIMEOUT))

# control outputs after reset, Icarus on the synthesized netlists
check-x-reset:
	$(call check_verdict,x-reset,$(AOE_PYTHON) $(AOE_ROOT)/scripts/check_x_reset.py \
		--netlists $(CHECK_TOP_SYNTH) $(CHECK_SLICE_SYNTH) --bench $(AOE_ROOT)/tb/xreset/xreset_tb.sv \
		--macro-models $(CHECK_MODELS) --cells $(CHECK_CELLS) --work $(CHECKS_OUT)/x_reset --timeout $(CHECK_TIMEOUT))

# flat OpenSTA, both corners and modes, and the clock arrival at every sink
check_flat = $(AOE_PYTHON) $(AOE_ROOT)/scripts/check_flat.py --check $(1) \
	--top-netlist $(CHECK_TOP_NETLIST) --slice-netlist $(CHECK_SLICE_NETLIST) \
	$(if $(wildcard $(CHECK_TOP_SPEF)),--top-spef $(CHECK_TOP_SPEF)) \
	$(if $(wildcard $(CHECK_SLICE_SPEF)),--slice-spef $(CHECK_SLICE_SPEF)) \
	--sdc-func $(CHECK_SDC_FUNC) --sdc-shift $(CHECK_SDC_SHIFT) --macro-libs $(CHECK_MACRO_LIBS) \
	--work $(CHECKS_OUT)/flat_$(1) --sessions 2 --timeout $(CHECK_TIMEOUT)

check-flat-timing: check-netlists
	$(call check_verdict,flat-timing,$(call check_flat,timing))

check-clock-flat: check-netlists
	$(call check_verdict,clock-flat,$(call check_flat,clock))

# SLVT share, flat
check-slvt: check-netlists
	$(call check_verdict,slvt,$(AOE_PYTHON) $(AOE_ROOT)/scripts/check_slvt.py \
		--top-netlist $(CHECK_TOP_NETLIST) --slice-netlist $(CHECK_SLICE_NETLIST))

# partition utilization from its routed database
check-utilization:
	$(call check_verdict,utilization,CHECK_ODB=$(CHECK_SLICE_ODB) timeout 900 $(AOE_OPENROAD) -no_init -no_splash -exit \
		$(AOE_ROOT)/scripts/check_utilization.tcl)

# every check, each run whatever the others gave; one line each in build/checks/summary.txt
checks:
	@status=0; for name in $(CHECKS); do \
		rm -f $(CHECKS_OUT)/$$name.summary; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$name || status=1; \
	done; \
	for name in $(CHECKS); do \
		cat $(CHECKS_OUT)/$$name.summary 2>/dev/null || echo "FAIL $$name: no verdict"; \
	done > $(CHECKS_OUT)/summary.txt; \
	echo; cat $(CHECKS_OUT)/summary.txt; \
	! grep -q '^FAIL' $(CHECKS_OUT)/summary.txt && [ $$status -eq 0 ]

# each check fed a bad input; the utilization cases place a fakeregfile_32x46 from the macro set
test-checks: macros
	@status=0; for name in scan_shift x_reset flat_timing slvt utilization clock_flat release_stall atomic_stall; do \
		echo "== $${name}_bad"; AOE_MACROS=$(AOE_MACROS) bash $(AOE_ROOT)/tests/cases/$${name}_bad/run.sh || status=1; \
	done; [ $$status -eq 0 ]
