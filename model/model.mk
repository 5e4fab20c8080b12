MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_PYTHON ?= python3
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_RUMUR_FLAGS ?= --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering

.PHONY: model model-findings cases

# $(1) model, $(2) variant name, $(3) sed expression that makes the variant
define model_build
mkdir -p $(MODEL_BUILD) && \
$(if $(3),sed '$(3)',cat) model/$(1).m > $(MODEL_BUILD)/$(2).m && \
$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $(MODEL_BUILD)/$(2).c $(MODEL_BUILD)/$(2).m && \
$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
endef

# the fixed model must finish without an error inside the time limit
define model_pass
$(call model_build,$(1),$(1),) && \
start=$$(date +%s) && \
if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; then \
  echo "$(1): no error, $$(grep -Eo '[0-9]+ states' $(MODEL_BUILD)/$(1).log | tail -1), $$(( $$(date +%s) - start )) s"; \
else \
  echo "$(1): FAILED, see $(MODEL_BUILD)/$(1).log"; \
  sed -n '/error trace for/,+2p' $(MODEL_BUILD)/$(1).log; \
  exit 1; \
fi
endef

# a variant with one fix taken out must fail with the given message
define model_finding
$(call model_build,$(1),$(1)_$(2),s/$(2) : true/$(2) : false/) && \
grep -q '$(2) : false' $(MODEL_BUILD)/$(1)_$(2).m && \
if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1)_$(2) > $(MODEL_BUILD)/$(1)_$(2).log 2>&1; then \
  echo "$(1) without $(2): no error found, expected '$(3)'"; \
  exit 1; \
elif sed -n '/error trace for/,+2p' $(MODEL_BUILD)/$(1)_$(2).log | grep -q '$(3)'; then \
  echo "$(1) without $(2): '$(3)' found, $$(grep -c '^Rule' $(MODEL_BUILD)/$(1)_$(2).log) steps"; \
else \
  echo "$(1) without $(2): failed without '$(3)', see $(MODEL_BUILD)/$(1)_$(2).log"; \
  exit 1; \
fi
endef

model:
	@$(call model_pass,ordering)
	@$(call model_pass,lookup)

# one thread gives the shortest trace
model-findings: MODEL_THREADS = 1
model-findings:
	@$(call model_finding,ordering,FIX_RELEASE_EPOCH,deadlock)
	@$(call model_finding,ordering,FIX_MERGE_STREAM,epoch counter underflow)
	@$(call model_finding,ordering,FIX_RELEASE_DRAINED,release performed before an older operation of its stream)
	@$(call model_finding,lookup,FIX_INFLIGHT_WAYS,allocation into a taken way)
	@$(call model_finding,lookup,FIX_CLOSE_IN_DECISION,merge into a closed or freed entry)
	@$(call model_finding,lookup,FIX_STALL_REREAD,allocation into a taken way)
	@$(call model_finding,lookup,FIX_MERGE_STREAM,epoch counter underflow)
	@$(call model_finding,lookup,FIX_COPY_GAP,write request lost merged data)
	@$(call model_finding,lookup,FIX_BANK_SELECT,merge into a closed or freed entry)

cases:
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases
