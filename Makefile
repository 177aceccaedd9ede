# make ci runs what every landing must pass; make signoff is the full sign-off
SHELL := /bin/bash
CONFIG := signoff/rru-1g55.toml
CONFIG_1G475 := signoff/rru-1g475.toml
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

# An earlier release's database, rebuilt from its commit in build/release-VERSION: release 2.2's is the
# start of the sign-off's frozen table and of make eco-size. The marker holds the final DEF's sha256.
RELEASE_COMMIT_2.0 := 97aed6efe65ee2cc0966bc049149ff2e3886f013
RELEASE_COMMIT_2.1 := efc0f6050e6b0983a377ba24f21bf9d8f2c84128
RELEASE_COMMIT_2.2 := db87670a83706c33be2b95bf057cc475a1f5f6cf
release_22 = build/release-2.2
.PHONY: release-2.0 release-2.1 release-2.2 design-1g475 signoff-1g475 eco-size check-def
release-2.0 release-2.1 release-2.2: release-%:
	@if [ ! -f build/release-$*/built ]; then \
	  rm -rf build/release-$* && mkdir -p build/release-$*/build && \
	  git archive $(RELEASE_COMMIT_$*) | tar -x -C build/release-$* && \
	  $(MAKE) --no-print-directory -C build/release-$* eco > build/release-$*/build.log 2>&1 && \
	  sha256sum build/release-$*/build/flow/results/asap7/rru/base/6_final.def > build/release-$*/built || \
	  { tail -20 build/release-$*/build.log; exit 1; }; fi
	@cat build/release-$*/built

# A second bin's run from another checkout gives the first run's DEF sha256 in EXPECT_DEF, so that a
# layout that differs stops before its sign-off starts.
EXPECT_DEF ?=
check-def: eco
	@actual=$$(sha256sum < $(FINAL_DEF) | cut -c1-64); echo "final DEF sha256 $$actual"; \
	if [ -n "$(EXPECT_DEF)" ] && [ "$$actual" != "$(EXPECT_DEF)" ]; then \
	  echo "final DEF differs from the expected $(EXPECT_DEF)"; exit 1; fi

# Each bin builds the same chain: synthesis, the layout with its one ECO round, release 2.2's database,
# the bin's views, then its whole sign-off and the project's own checks. The sign-off holds about 18 GB,
# so the two bins run in turn.
signoff: check-def release-2.2
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

DESIGN_1G475 = build/design_1g475.json
design-1g475: $(DESIGN_1G475)
$(DESIGN_1G475): design.json scripts/design_for_period.py
	python3 scripts/design_for_period.py --design design.json --core-period 0.678 --out $@

SIGNOFF_OUT_1G475 = build/signoff/rru-1g475
signoff-1g475: check-def release-2.2 $(DESIGN_1G475)
	$(MAKE) --no-print-directory views-1g475
	@status=0; \
	$(SIGNOFF) run $(CONFIG_1G475) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_1G475) || status=1; \
	$(MAKE) --no-print-directory -k checks CONFIG=$(CONFIG_1G475) CHECK_LIMITS=signoff/rru.limits.toml \
	  CHECKS_BUILD=build/checks-1g475 CHECK_DESIGN=$(DESIGN_1G475) TB_PERIOD_NS=0.678 SIGNOFF_OUT=$(SIGNOFF_OUT_1G475) \
	  FUNC_SDC=constraints/bins/rru_func_1g475.sdc VIEW_DIR=$(view_dir_1g475) VIEW_WORK=$(view_work_1g475) \
	  || status=1; \
	exit $$status

# The change as an ECO on release 2.2's routed database: the registers whose next state it changes and
# the cells of their new fan-in cones
eco-size: release-2.2 synth
	mkdir -p build/eco-size
	python3 flow/eco_cones.py --release $(release_22)/build/flow/synth/rru.v --patched $(flow_netlist) \
	  --start $(release_22)/build/flow/results/asap7/rru/base/6_final.v \
	  --liberty $(foreach vt,LVT RVT SLVT,$(filter-out %_250407.lib.gz,$(wildcard $(flow_platform)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
	  --out build/eco-size/cones.txt > build/eco-size/cones.log; status=$$?; tail -c 400 build/eco-size/cones.log; exit $$status

clean:
	rm -rf build/*
