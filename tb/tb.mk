# BENCH_RTL runs the bench on another tree's RTL, such as build/rtl-v2.1/rtl (a tag's, made below) or
# a worktree's rtl folder, in a build folder of its own
BENCH_RTL ?= rtl
ifeq ($(BENCH_RTL),rtl)
TB_BUILD ?= build/tb
else
TB_BUILD ?= build/tb-$(notdir $(patsubst %/,%,$(dir $(abspath $(BENCH_RTL)))))
endif
TB_PERIOD_NS ?= 0.645
TB_SEED ?= 1
TB_JOBS ?= 8
TB_FILE_LIST := $(TB_BUILD)/files.f
TB_FILES := $(wildcard $(shell sed 's|^rtl/|$(BENCH_RTL)/|' tb/files.f | grep -v '^ *$$'))

include tools/tools.mk

# one run per line, as the design description lists them
TB_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

$(TB_FILE_LIST): tb/files.f | $(BENCH_RTL)
	mkdir -p $(TB_BUILD)
	sed 's|^rtl/|$(BENCH_RTL)/|' tb/files.f | while read -r file; do [ ! -e "$$file" ] || echo "$$file"; done > $@

# a tag's RTL, for BENCH_RTL=build/rtl-TAG/rtl
build/rtl-%/rtl:
	mkdir -p build/rtl-$*
	git archive $* rtl | tar -x -C build/rtl-$*

$(TB_BUILD)/verilator/rru_tb: $(TB_FILES) $(TB_FILE_LIST)
	mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing -j $(TB_JOBS) -Wno-fatal --timescale 1ns/1ps --top-module rru_tb \
	  -Mdir $(TB_BUILD)/verilator -f $(TB_FILE_LIST) -o rru_tb > $(TB_BUILD)/verilator.log 2>&1 \
	  || (tail -20 $(TB_BUILD)/verilator.log; exit 1)

# every flop and memory starts from a random value, which the two-state runs otherwise set to zero
$(TB_BUILD)/random_start/rru_tb: $(TB_FILES) $(TB_FILE_LIST)
	mkdir -p $(TB_BUILD)/random_start
	verilator --binary --timing -j $(TB_JOBS) -Wno-fatal --timescale 1ns/1ps --top-module rru_tb \
	  --x-assign unique --x-initial unique \
	  -Mdir $(TB_BUILD)/random_start -f $(TB_FILE_LIST) -o rru_tb > $(TB_BUILD)/random_start.log 2>&1 \
	  || (tail -20 $(TB_BUILD)/random_start.log; exit 1)

.PHONY: sim sim-zero-start sim-random-start sim-beyond sim-four-state

sim: sim-zero-start sim-random-start sim-beyond sim-three-planes sim-four-planes sim-tie-rate sim-credit

# run_bench,BINARY,LOG_DIR,EXTRA_PLUSARGS
run_bench = mkdir -p $(2) && failed=0; \
	$(TB_RUNS) | { while read -r entry; do \
	  name=$$(echo "$$entry" | sed 's/ *+period_ns=[^ ]*//; s/+//g; s/ /,/g'); \
	  log=$(2)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(1) $$(echo "$$entry" | sed 's/ *+period_ns=[^ ]*//') $(3) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-24s %-4s %6.2f s  %s\n' "$$name" $$result $$seconds "$$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' ')"; \
	done; exit $$failed; }

sim-zero-start: $(TB_BUILD)/verilator/rru_tb
	@$(call run_bench,$<,$(TB_BUILD)/log,)

# The small run's bursts above the window limit, each at every seed. A run passes only on what the
# interface promises for its regime, so the window-limit message alone is no failure.
BEYOND_PLUSARGS = '+burst_margin=-2' '+burst_margin=-1' '+burst_margin=-4 +burst_packet_cells=2'
BEYOND_SEEDS ?= $(shell seq 1 30)
# fab cycles that the saturating bursts must keep below the interface's credit bound
BEYOND_CREDIT_MARGIN ?= 2

SIM_JOBS ?= 8

sim-beyond: $(TB_BUILD)/verilator/rru_tb
	@mkdir -p $(TB_BUILD)/log_beyond_$(TB_PERIOD_NS)
	@for plusargs in $(BEYOND_PLUSARGS); do for seed in $(BEYOND_SEEDS); do echo "$$plusargs +seed=$$seed"; done; done | \
	xargs -P $(SIM_JOBS) -I{} sh -c 'name=$$(echo "{}" | sed "s/+//g; s/ /,/g"); \
	  log=$(TB_BUILD)/log_beyond_$(TB_PERIOD_NS)/$$name.log; \
	  $< +test=small {} +credit_margin=$(BEYOND_CREDIT_MARGIN) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then result=pass; else result=FAIL; fi; \
	  printf "%-44s %-4s %s%s\n" "$$name" $$result "$$(grep "^FIGURE small_burst" $$log | cut -d" " -f2- | tr "\n" " ")" \
	    "$$(grep -m1 " ERROR " $$log | cut -d" " -f4- | cut -c1-90)"' | sort -V | tee $(TB_BUILD)/beyond_$(TB_PERIOD_NS).txt
	@runs=$$(wc -l < $(TB_BUILD)/beyond_$(TB_PERIOD_NS).txt); passed=$$(grep -c " pass " $(TB_BUILD)/beyond_$(TB_PERIOD_NS).txt); \
	echo "$$passed of $$runs runs above the window limit passed at $(TB_PERIOD_NS) ns, with saturating credits held $(BEYOND_CREDIT_MARGIN) fab cycles inside the bound"; \
	[ $$runs -eq $$(( $(words $(BEYOND_SEEDS)) * 3 )) ] && [ $$passed -eq $$runs ]

# The stall run's tie-rate phase at every seed: traffic within the window limit that the reorder
# manager stores and releases through one source's window, held to the 10-cycle credit bound.
TIE_RATE_SEEDS ?= $(shell seq 1 40)

.PHONY: sim-tie-rate
sim-tie-rate: $(TB_BUILD)/verilator/rru_tb
	@mkdir -p $(TB_BUILD)/log_tie_rate_$(TB_PERIOD_NS)
	@for seed in $(TIE_RATE_SEEDS); do echo $$seed; done | \
	xargs -P $(SIM_JOBS) -I{} sh -c 'log=$(TB_BUILD)/log_tie_rate_$(TB_PERIOD_NS)/s{}.log; \
	  $< +test=stall +tie_rate_seed={} +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then result=pass; else result=FAIL; fi; \
	  printf "seed %-4s %-4s %s\n" {} $$result "$$(grep "^FIGURE stall_tie_rate_s{}_credit_cycles" $$log | cut -d" " -f2-)"' \
	  | sort -V | tee $(TB_BUILD)/tie_rate_$(TB_PERIOD_NS).txt
	@runs=$$(wc -l < $(TB_BUILD)/tie_rate_$(TB_PERIOD_NS).txt); passed=$$(grep -c " pass " $(TB_BUILD)/tie_rate_$(TB_PERIOD_NS).txt); \
	echo "$$passed of $$runs tie-rate seeds passed at $(TB_PERIOD_NS) ns"; \
	[ $$runs -eq $(words $(TIE_RATE_SEEDS)) ] && [ $$passed -eq $$runs ]

# Builds of the bench at three and four planes. The bench takes PLANES from the RTL's package, so each
# build compiles a copy of the package set to its count. The other runs and phases stay at two planes,
# since their traffic and model cases assume two.
PLANE_BUILD = $(TB_BUILD)-planes

# the copies are kept, so that a later make does not rebuild the bench
.PRECIOUS: $(PLANE_BUILD)%/rru_pkg.sv $(PLANE_BUILD)%/files.f

$(PLANE_BUILD)%/rru_pkg.sv: $(BENCH_RTL)/rru_pkg.sv
	mkdir -p $(@D)
	sed 's/^\( *localparam int PLANES = \)[0-9]*;/\1$*;/' $< > $@
	@grep -q '^ *localparam int PLANES = $*;' $@ || { echo "no PLANES to set in $<"; rm -f $@; exit 1; }

$(PLANE_BUILD)%/files.f: $(TB_FILE_LIST) $(PLANE_BUILD)%/rru_pkg.sv
	sed 's|^$(BENCH_RTL)/rru_pkg.sv$$|$(PLANE_BUILD)$*/rru_pkg.sv|' $< > $@
	@grep -qx '$(PLANE_BUILD)$*/rru_pkg.sv' $@ || { echo "no package in $<"; rm -f $@; exit 1; }

$(PLANE_BUILD)%/verilator/rru_tb: $(TB_FILES) $(PLANE_BUILD)%/files.f
	mkdir -p $(@D)
	verilator --binary --timing -j $(TB_JOBS) -Wno-fatal --timescale 1ns/1ps --top-module rru_tb \
	  -Mdir $(@D) -f $(PLANE_BUILD)$*/files.f -o rru_tb > $(PLANE_BUILD)$*/verilator.log 2>&1 \
	  || (tail -20 $(PLANE_BUILD)$*/verilator.log; exit 1)

# run_planes,PLANES,PLUSARGS,LOG_NAME: one run of a plane build, with its errors and failed assertions
run_planes = mkdir -p $(PLANE_BUILD)$(1)/log; \
	log=$(PLANE_BUILD)$(1)/log/$(3)_$(TB_PERIOD_NS).log; start=$$(date +%s.%N); \
	$(PLANE_BUILD)$(1)/verilator/rru_tb $(2) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then result=pass; else result=FAIL; fi; \
	printf '%-24s %-4s %6.2f s  %s\n' "planes=$(1),$(subst $(space),$(comma),$(subst +,,$(2)))" $$result $$seconds \
	  "$$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' ')"; \
	grep -E ' ERROR |Assertion failed' $$log | head -8; \
	[ $$result = pass ]
space := $(subst ,, )
comma := ,

# The stall run's discard phases at three planes, where two planes' discards exceed the chase, with its
# lag rounds, which pass more reports through one plane's hold than it has entries, and its tie phases
# at three and four planes, where a source may leave the plane named by the tie turn idle.
.PHONY: sim-three-planes sim-four-planes
sim-three-planes: $(PLANE_BUILD)3/verilator/rru_tb
	@failed=0; \
	$(call run_planes,3,+test=stall +discard_only,stall_discard) || failed=1; \
	$(call run_planes,3,+test=stall +tie_only,stall_tie) || failed=1; \
	exit $$failed

sim-four-planes: $(PLANE_BUILD)4/verilator/rru_tb
	@$(call run_planes,4,+test=stall +tie_only,stall_tie)

# Traffic within the window limit that the interface holds to the 10-cycle credit bound, each shape alone at
# many seeds: one-cell packets in order on two planes at uneven rates, one source's pairs on two planes in
# the same fab cycle with E on either, once and in three rounds, long packets on every plane at the rate of
# its credits, and six long packets interleaved on one plane with short ones on another in four rounds.
CREDIT_UNEVEN_SEEDS ?= $(shell seq 1 24)
CREDIT_UNEVEN_SEEDS_3 ?= $(shell seq 1 8)
CREDIT_PAIRS_SEEDS ?= $(shell seq 1 24)
CREDIT_PAIRS_SEEDS_3 ?= $(shell seq 1 4)
CREDIT_PAIRS_SEEDS_4 ?= $(shell seq 1 4)
CREDIT_LONG_SEEDS ?= $(shell seq 1 8)
CREDIT_LONG_SEEDS_3 ?= $(shell seq 1 48)
CREDIT_LONG_SEEDS_4 ?= $(shell seq 1 16)
CREDIT_ROUNDS_SEEDS ?= $(shell seq 1 24) 30 47 95 158 234
CREDIT_ROUNDS_SEEDS_3 ?= $(shell seq 1 4) 141 282
CREDIT_INTERLEAVE_SEEDS ?= $(shell seq 1 4)
CREDIT_INTERLEAVE_SEEDS_3 ?= $(shell seq 1 4)
CREDIT_INTERLEAVE_SEEDS_4 ?= $(shell seq 1 16)

# one run a word: planes, phase and seed
CREDIT_RUNS = $(foreach s,$(CREDIT_UNEVEN_SEEDS),2:uneven:$(s)) $(foreach s,$(CREDIT_UNEVEN_SEEDS_3),3:uneven:$(s)) \
	$(foreach s,$(CREDIT_PAIRS_SEEDS),2:tie_pairs:$(s)) $(foreach s,$(CREDIT_PAIRS_SEEDS_3),3:tie_pairs:$(s)) \
	$(foreach s,$(CREDIT_PAIRS_SEEDS_4),4:tie_pairs:$(s)) $(foreach s,$(CREDIT_LONG_SEEDS),2:long:$(s)) \
	$(foreach s,$(CREDIT_LONG_SEEDS_3),3:long:$(s)) $(foreach s,$(CREDIT_LONG_SEEDS_4),4:long:$(s)) \
	$(foreach s,$(CREDIT_ROUNDS_SEEDS),2:pairs_rounds:$(s)) $(foreach s,$(CREDIT_ROUNDS_SEEDS_3),3:pairs_rounds:$(s)) \
	$(foreach s,$(CREDIT_INTERLEAVE_SEEDS),2:long_interleave:$(s)) \
	$(foreach s,$(CREDIT_INTERLEAVE_SEEDS_3),3:long_interleave:$(s)) \
	$(foreach s,$(CREDIT_INTERLEAVE_SEEDS_4),4:long_interleave:$(s))
CREDIT_LOG = $(TB_BUILD)/log_credit_$(TB_PERIOD_NS)
CREDIT_RESULT = $(TB_BUILD)/credit_$(TB_PERIOD_NS).txt

.PHONY: sim-credit
sim-credit: $(TB_BUILD)/verilator/rru_tb $(PLANE_BUILD)3/verilator/rru_tb $(PLANE_BUILD)4/verilator/rru_tb
	@mkdir -p $(CREDIT_LOG)
	@for run in $(CREDIT_RUNS); do echo $$run | tr : ' '; done | \
	xargs -P $(SIM_JOBS) -L 1 sh -c 'planes=$$0; phase=$$1; seed=$$2; \
	  if [ $$planes = 2 ]; then binary=$(TB_BUILD)/verilator/rru_tb; else binary=$(PLANE_BUILD)$$planes/verilator/rru_tb; fi; \
	  log=$(CREDIT_LOG)/p$${planes}_$${phase}_s$$seed.log; start=$$(date +%s.%N); \
	  $$binary +test=stall +$${phase}_seed=$$seed +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then result=pass; else result=FAIL; fi; \
	  worst=$$(grep "^FIGURE stall_$${phase}_s$${seed}_credit_cycles " $$log | cut -d" " -f3); \
	  printf "%-15s %-2s %-4s %-4s worst %-3s %5.2f s  %s\n" $$phase $$planes $$seed $$result "$${worst:--}" $$seconds \
	    "$$(grep -m1 " ERROR " $$log | cut -c1-100)"' | sort -k1,1 -k2,2n -k3,3n | tee $(CREDIT_RESULT)
	@awk '{ key = $$1 " at " $$2 " planes"; runs[key]++; if ($$4 == "pass") passed[key]++; \
	  if ($$6 != "-" && $$6 + 0 > worst[key]) worst[key] = $$6 + 0; \
	  if ($$4 != "pass") failed[key] = failed[key] " " $$3 } \
	  END { for (key in runs) printf "%-27s %2d of %2d passed, worst credit %d fab cycles%s\n", key, passed[key], \
	    runs[key], worst[key], failed[key] == "" ? "" : ", failed seeds" failed[key] }' $(CREDIT_RESULT) | sort
	@runs=$$(wc -l < $(CREDIT_RESULT)); passed=$$(grep -c " pass " $(CREDIT_RESULT)); \
	echo "$$passed of $$runs credit runs passed at $(TB_PERIOD_NS) ns"; \
	[ $$runs -eq $(words $(CREDIT_RUNS)) ] && [ $$passed -eq $$runs ]

# One-cell packets of every source behind a standing backlog (+test=small +backlog_planes=MODE), each
# run read as the worst of its three windows. The target fails on a failed run and on any run below the
# floor that the README gives for the mode at TB_PERIOD_NS. Each floor is the worst of seeds 1 to 400
# less three standard deviations of the runs' figures, rounded down to 0.1 Gb/s.
BACKLOG_SEEDS ?= $(shell seq 1 400)
BACKLOG_MODES ?= random fixed
BACKLOG_FLOOR_random_0.678 ?= 374.3
BACKLOG_FLOOR_fixed_0.678 ?= 375.2
BACKLOG_FLOOR_random_0.645 ?= 392.8
BACKLOG_FLOOR_fixed_0.645 ?= 393.7
BACKLOG_LOG = $(TB_BUILD)/log_backlog_$(TB_PERIOD_NS)
BACKLOG_RESULT = $(TB_BUILD)/backlog_$(TB_PERIOD_NS).txt

.PHONY: sim-backlog
sim-backlog: $(TB_BUILD)/verilator/rru_tb
	@mkdir -p $(BACKLOG_LOG)
	@for mode in $(BACKLOG_MODES); do for seed in $(BACKLOG_SEEDS); do echo $$mode $$seed; done; done | \
	xargs -P $(SIM_JOBS) -L 1 sh -c 'mode=$$0; seed=$$1; log=$(BACKLOG_LOG)/$${mode}_s$$seed.log; \
	  $< +test=small +backlog_planes=$$mode +seed=$$seed +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then result=pass; else result=FAIL; fi; \
	  gbps=$$(grep "^FIGURE small_backlog_$${mode}_gbps " $$log | cut -d" " -f3); \
	  printf "%-7s %-4s %-4s %s\n" $$mode $$seed $$result "$${gbps:--}"' | sort -k1,1 -k2,2n > $(BACKLOG_RESULT)
	@status=0; for mode in $(BACKLOG_MODES); do \
	  case "$$mode:$(TB_PERIOD_NS)" in \
	    random:0.678) floor=$(BACKLOG_FLOOR_random_0.678);; fixed:0.678) floor=$(BACKLOG_FLOOR_fixed_0.678);; \
	    random:0.645) floor=$(BACKLOG_FLOOR_random_0.645);; fixed:0.645) floor=$(BACKLOG_FLOOR_fixed_0.645);; \
	    *) echo "no backlog floor for $$mode at $(TB_PERIOD_NS) ns"; status=1; continue;; esac; \
	  awk -v mode=$$mode -v floor=$$floor -v expected=$(words $(BACKLOG_SEEDS)) \
	    '$$1 == mode { runs++; if ($$3 != "pass" || $$4 == "-") { failed++; next } \
	      value = $$4 + 0; sum += value; squares += value * value; if (seen++ == 0 || value < worst) worst = value; \
	      if (value < floor) below++ } \
	    END { good = runs - failed; mean = good ? sum / good : 0; deviation = good > 1 ? sqrt((squares - good * mean * mean) / (good - 1)) : 0; \
	      printf "%-6s %d runs, %d failed, worst %.1f Gb/s, mean %.2f, standard deviation %.2f, floor %.1f, %d below it\n", \
	        mode, runs, failed, worst, mean, deviation, floor, below; \
	      exit (runs == expected && failed == 0 && below == 0) ? 0 : 1 }' $(BACKLOG_RESULT) || status=1; \
	done; exit $$status

RANDOM_START_SEED ?= 1

sim-random-start: $(TB_BUILD)/random_start/rru_tb
	@echo "runs from a random start state, seed $(RANDOM_START_SEED)"
	@$(call run_bench,$<,$(TB_BUILD)/log_random,+verilator+rand+reset+2 +verilator+seed+$(RANDOM_START_SEED))

# the four-state simulator's command line comes from the tool include
FOUR_STATE_SIM = $(subst {files},tb/files.f,$(subst {top},rru_tb,$(subst {seed},$(TB_SEED),$(SIM_CMD))))

sim-four-state:
	@test -n "$(SIM_CMD)" || { echo "SIM_CMD is not set"; exit 1; }
	mkdir -p $(TB_BUILD)/log4
	@failed=0; \
	$(TB_RUNS) | { while read -r entry; do \
	  name=$$(echo "$$entry" | sed 's/ *+period_ns=[^ ]*//; s/+//g; s/ /,/g'); \
	  log=$(TB_BUILD)/log4/$$name.log; \
	  $(FOUR_STATE_SIM) $$(echo "$$entry" | sed 's/ *+period_ns=[^ ]*//') +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then result=pass; \
	  else result=FAIL; failed=1; fi; \
	  printf '%-24s %-4s %s\n' "$$name" $$result "$$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' ')"; \
	done; exit $$failed; }

# One source's reports, releases and window state, with the reports taken against the packets released,
# for RTL in TRACE_RTL (release 2.1's is build/release-2.1/rtl after make release-2.1).
TRACE_RTL ?= rtl
TRACE_ARGS ?= +test=small +burst_margin=-1 +seed=1 +trace_source=0

.PHONY: trace-reorder
trace-reorder:
	mkdir -p $(TB_BUILD)/trace
	sed 's|^rtl/|$(TRACE_RTL)/|' tb/files.f > $(TB_BUILD)/trace/files.f && echo tb/rru_reorder_trace.sv >> $(TB_BUILD)/trace/files.f
	verilator --binary --timing -j $(TB_JOBS) -Wno-fatal --timescale 1ns/1ps --top-module rru_tb \
	  -Mdir $(TB_BUILD)/trace -f $(TB_BUILD)/trace/files.f -o rru_tb > $(TB_BUILD)/trace.log 2>&1 \
	  || (tail -20 $(TB_BUILD)/trace.log; exit 1)
	$(TB_BUILD)/trace/rru_tb $(TRACE_ARGS) +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/trace/run.log 2>&1; \
	  grep TRACE $(TB_BUILD)/trace/run.log > $(TB_BUILD)/trace/trace.txt; wc -l < $(TB_BUILD)/trace/trace.txt

# Late plane credits, each with what kept the head report from its grant over the cell's wait, for the
# RTL in BENCH_RTL (release 2.1's is build/rtl-v2.1/rtl). The probe reads the design's internal signals,
# which a netlist does not have, so it is bound in only in this build of its own.
PROBE_ARGS ?= +test=small +burst_margin=-1 +seed=21 +credit_probe=45 +period_ns=0.678
PROBE_BUILD = $(TB_BUILD)/credit_probe

$(PROBE_BUILD)/files.f: $(TB_FILE_LIST)
	mkdir -p $(PROBE_BUILD)
	cat $< > $@ && echo tb/rru_credit_probe.sv >> $@

$(PROBE_BUILD)/rru_tb: $(TB_FILES) tb/rru_credit_probe.sv $(PROBE_BUILD)/files.f
	verilator --binary --timing -j $(TB_JOBS) -Wno-fatal --timescale 1ns/1ps --top-module rru_tb \
	  -Mdir $(PROBE_BUILD) -f $(PROBE_BUILD)/files.f -o rru_tb > $(TB_BUILD)/credit_probe.log 2>&1 \
	  || (tail -20 $(TB_BUILD)/credit_probe.log; exit 1)

# A failing run ends on the bench's closing $$error, which would stop the simulator ahead of the probe's
# summary, so errors do not stop it here.
.PHONY: credit-probe
credit-probe: $(PROBE_BUILD)/rru_tb
	$< +verilator+error+limit+1000 $(PROBE_ARGS) > $(PROBE_BUILD)/run.log 2>&1; \
	  grep -E '^PROBE|^FIGURE|^BENCH' $(PROBE_BUILD)/run.log; \
	  grep -q '^PROBE plane 0 worst credit' $(PROBE_BUILD)/run.log \
	  || { echo "no probe summary in $(PROBE_BUILD)/run.log"; exit 1; }
