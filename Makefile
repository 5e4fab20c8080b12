SHELL := /bin/bash
.DEFAULT_GOAL := help

AOE_ROOT := $(abspath .)
AOE_BUILD := $(AOE_ROOT)/build
AOE_THREADS ?= 4
export AOE_ROOT AOE_BUILD

include flow/flow.mk
include flow/eco/eco.mk
include flow/checks.mk
include flow/handoff.mk
-include model/model.mk

PYTEST ?= /usr/bin/python3 -m pytest

.PHONY: help ci test-model bench early signoff release

help:
	@echo "make ci            the checks that CI runs (the README's test command)"
	@echo "make test-model    the Python reference model's tests"
	@echo "make bench         signoff's function checks at both levels"
	@echo "make early         signoff --early at both levels"
	@echo "make LEVEL-STAGE   flow stage of aoe_slice or aoe_top (synth floorplan place cts route finish)"
	@echo "make model         the Murphi models (outside CI)"
	@echo "make signoff       every level to GDS and the whole sign-off (outside CI)"
	@echo "make release       make signoff with both sign-offs under --release (signoff/pending empty)"
	@echo "make handoff       hand-off views of both levels from their final databases, and their read-back checks"

ci:
	bash scripts/ci.sh

test-model:
	$(PYTEST) -q model

bench: macros
	signoff run signoff/aoe_slice.toml --only lock,design,bench,mutants
	signoff run signoff/aoe_top.toml --only lock,design,bench,mutants

# every level from the committed files to GDS, the whole sign-off at both levels and the own checks;
# it takes hours, so it runs outside CI; release is the same with both sign-offs under --release
signoff:
	bash scripts/signoff.sh

release:
	AOE_RELEASE=1 bash scripts/signoff.sh
