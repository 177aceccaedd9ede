# make ci runs what every landing must pass; make signoff is the full sign-off
SHELL := /bin/bash
CONFIG := signoff/rru-1g55.toml
SIGNOFF := signoff
JOBS ?= 8

include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include tb/tb.mk
include model/model.mk
include scripts/checks.mk
include scripts/ir_share.mk

.PHONY: ci model-test rtl-signoff equiv-gate early signoff clean

# The RTL checks (bench, coverage, mutants) and the layout chain run side by side, each step's
# output kept in build/ci/STEP.log and printed as each step ends.
CI_RTL_STEPS := model-test sim-random-start rtl-signoff check-release-latency
CI_LAYOUT_STEPS := flow-ci equiv-gate early check-floorplan check-power-sources check-selftest
CI_LOG := build/ci

.PHONY: ci-rtl ci-layout

ci:
	@rm -rf $(CI_LOG) && mkdir -p $(CI_LOG)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-rtl ci-layout; \
	passed=$$(cat $(CI_LOG)/*.status | grep -c '^pass'); \
	failed=$$(cat $(CI_LOG)/*.status | grep -c '^fail'); \
	steps=$$(echo $(CI_RTL_STEPS) $(CI_LAYOUT_STEPS) | wc -w); \
	echo "ci: $$passed passed, $$failed failed, $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $$steps ]

ci_chain = for step in $(1); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(CI_LOG)/$$step.log 2>&1; then echo pass > $(CI_LOG)/$$step.status; \
	  else echo fail > $(CI_LOG)/$$step.status; fi; \
	  cat $(CI_LOG)/$$step.log; \
	  echo "== $$step $$(cat $(CI_LOG)/$$step.status)"; \
	done

ci-rtl:
	@$(call ci_chain,$(CI_RTL_STEPS))

ci-layout:
	@$(call ci_chain,$(CI_LAYOUT_STEPS))

model-test:
	python3 -m pytest -q model/test_model.py

# beside the layout chain, which takes eight threads
RTL_JOBS ?= 6

rtl-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(RTL_JOBS) --out build/signoff/rtl

# an unproved equivalence fails unless signoff/pending lists it under the key equiv
equiv-gate:
	@if $(MAKE) --no-print-directory equiv; then echo "equivalence proved"; \
	elif grep -q '^equiv ' signoff/pending; then echo "equivalence not proved, open in signoff/pending: $$(grep '^equiv ' signoff/pending)"; \
	else exit 1; fi

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) -j $(JOBS) --out build/signoff/early

# the whole sign-off at four jobs fits in 48 GB
SIGNOFF_JOBS ?= 4

# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv
SIGNOFF_FLAGS ?=

# The flow with its ECO round and views, then the whole sign-off and the project's own checks.
signoff: eco
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
