# make ci runs what every landing must pass; make signoff is the full sign-off
SHELL := /bin/bash
CONFIG := signoff/rru-1g55-eco1.toml
CONFIG_1G475 := signoff/rru-1g475-eco1.toml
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

# Release 2.0's database, rebuilt from its commit, which the sign-off's frozen table compares with
RELEASE_20_COMMIT := 97aed6efe65ee2cc0966bc049149ff2e3886f013
release_20 = build/release-2.0
.PHONY: release-2.0 design-1g475 signoff-1g475 eco-size
release-2.0:
	@if [ ! -f $(release_20)/built ]; then \
	  rm -rf $(release_20) && mkdir -p $(release_20)/build && \
	  git archive $(RELEASE_20_COMMIT) | tar -x -C $(release_20) && \
	  $(MAKE) --no-print-directory -C $(release_20) eco > $(release_20)/build.log 2>&1 && \
	  sha256sum $(release_20)/build/flow/results/asap7/rru/base/6_final.def > $(release_20)/built || \
	  { tail -20 $(release_20)/build.log; exit 1; }; fi
	@cat $(release_20)/built

# The layout with its ECO round and views, release 2.0's database, then the whole sign-off of the
# 1.55 GHz bin and the project's own checks.
signoff: eco release-2.0
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

# The 1.475 GHz bin on the same layout, run after make signoff: the sign-off one run at a time holds
# about 18 GB, so the two bins go in turn.
DESIGN_1G475 = build/design_1g475.json
design-1g475: $(DESIGN_1G475)
$(DESIGN_1G475): design.json scripts/design_for_period.py
	python3 scripts/design_for_period.py --design design.json --core-period 0.678 --out $@

signoff-1g475: $(DESIGN_1G475) views-1g475
	@status=0; \
	$(SIGNOFF) run $(CONFIG_1G475) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/rru-1g475-eco1 || status=1; \
	$(MAKE) --no-print-directory -k checks CONFIG=$(CONFIG_1G475) CHECK_LIMITS=signoff/rru.limits.toml \
	  CHECKS_BUILD=build/checks-1g475 CHECK_DESIGN=$(DESIGN_1G475) TB_PERIOD_NS=0.678 \
	  FUNC_SDC=constraints/bins/rru_func_1g475.sdc VIEW_DIR=$(view_dir_1g475) VIEW_WORK=$(view_work_1g475) \
	  || status=1; \
	exit $$status

# The fix as an ECO on release 2.0's routed database: the registers whose next state it changes and the
# cells of their new fan-in cones, which settled it as a new layout
eco-size: release-2.0 synth
	mkdir -p build/eco-size
	python3 flow/eco_cones.py --release $(release_20)/build/flow/synth/rru.v --patched $(flow_netlist) \
	  --start $(release_20)/build/flow/results/asap7/rru/base/6_final.v \
	  --liberty $(foreach vt,LVT RVT SLVT,$(filter-out %_250407.lib.gz,$(wildcard $(flow_platform)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
	  --out build/eco-size/cones.txt > build/eco-size/cones.log; status=$$?; tail -c 400 build/eco-size/cones.log; exit $$status

clean:
	rm -rf build/*
