# make ci runs what every landing must pass; make signoff is the full sign-off
SHELL := /bin/bash
CONFIG := signoff/rru.toml
SIGNOFF := signoff
JOBS ?= 8

include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include tb/tb.mk
include model/model.mk
include scripts/checks.mk

.PHONY: ci model-test rtl-signoff equiv-gate early signoff clean

CI_STEPS := model-test rtl-signoff flow-ci equiv-gate early check-floorplan check-power-sources check-release-latency \
	check-selftest

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

model-test:
	python3 -m pytest -q model/test_model.py

rtl-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/rtl

# an unproved equivalence fails unless signoff/pending lists it under the key equiv
equiv-gate:
	@if $(MAKE) --no-print-directory equiv; then echo "equivalence proved"; \
	elif grep -q '^equiv ' signoff/pending; then echo "equivalence not proved, open in signoff/pending: $$(grep '^equiv ' signoff/pending)"; \
	else exit 1; fi

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) -j $(JOBS) --out build/signoff/early

# the whole sign-off at four jobs fits in 48 GB
SIGNOFF_JOBS ?= 4

signoff: eco
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
