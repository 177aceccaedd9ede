MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model/murphi
MODEL_THREADS ?= 3
MODEL_SECONDS ?= 300
REORDER_RUNS := window pair held discard lag lost early
MODELS := rru_protocol rru_pipeline $(REORDER_RUNS:%=rru_reorder_%)

# the reorder model restarts a finished workload, so a state that no cycle changes is a deadlock
MODEL_DEADLOCK_rru_reorder_window := stuttering
MODEL_DEADLOCK_rru_reorder_pair := stuttering
MODEL_DEADLOCK_rru_reorder_held := stuttering
MODEL_DEADLOCK_rru_reorder_discard := stuttering
MODEL_DEADLOCK_rru_reorder_lag := stuttering
MODEL_DEADLOCK_rru_reorder_lost := stuttering
MODEL_DEADLOCK_rru_reorder_early := stuttering

# the reorder model's workloads: one source across a whole window, two sources with the egress
# always ready, two sources with egress holds, one source on its own plane beside discarded
# packets on both planes with the egress always ready and its plane head's wait bounded, one
# source whose plane paths lag without bound, one source that loses a packet at ingress, and one
# source with lagging paths that may also send a packet beyond the limit, in a window of 4 and
# holds of 3 so that the run ends within the limit and a plane takes reports with one held
REORDER_window := PACKETS=9 OTHER_PACKETS=0
REORDER_pair := PACKETS=4 OTHER_PACKETS=4 EGRESS_STALLS=false
REORDER_held := PACKETS=3 OTHER_PACKETS=3
REORDER_discard := PACKETS=9 OTHER_PACKETS=0 EGRESS_STALLS=false DISCARDING=true SOURCE_ON_OWN_PLANE=true WAIT_BOUND=3
REORDER_lag := PACKETS=9 OTHER_PACKETS=0 EGRESS_STALLS=false LAG=true
REORDER_lost := PACKETS=10 OTHER_PACKETS=0 EGRESS_STALLS=false LOST=true
REORDER_early := PACKETS=6 OTHER_PACKETS=0 EGRESS_STALLS=false WINDOW=4 HOLD_DEPTH=3 LAG=true LOST=true EARLY=true

.PHONY: model model-switches model-python model-cases

model: $(MODELS:%=$(MODEL_BUILD)/%)
	@for name in $(MODELS); do \
	  start=$$(date +%s); \
	  if ! timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    grep -v "states explored\|constraints proved" $(MODEL_BUILD)/$$name.log | tail -60; \
	    echo "model $$name: FAIL (error, or over $(MODEL_SECONDS) s)"; exit 1; \
	  fi; \
	  if ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: FAIL (no result line)"; exit 1; \
	  fi; \
	  echo "model $$name: PASS, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$name.log | tail -1), $$(( $$(date +%s) - start )) s"; \
	done

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(or $(MODEL_DEADLOCK_$*),off) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(or $(MODEL_DEADLOCK_$*),off) --output $@ $<

$(MODEL_BUILD)/rru_reorder_%.m: $(MODEL_SOURCE)/rru_reorder.m model/murphi/resize.sh model/model.mk
	mkdir -p $(MODEL_BUILD)
	sh model/murphi/resize.sh $< $@ $(REORDER_$*)

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# an older release's logic in place of a fix, on the run named first, with the error that the run
# must end in. Release 2.2's logic is every fix of release 2.3 switched off, and release 2.1's is
# one fix of release 2.2 off on top of it. The discard run's wait bound of 3 cycles is its own
# crowded wait, which the run without its discarding sources shows. Without the tie's full-hold
# skip the lag run deadlocks, while the lost run, whose reports never lag, still passes (none).
# The jump bound is reached at the RTL's release queue only with both sources in order on their
# own planes and 7 packets each, so that narrowed run is also checked with every fix in (none).
# The missing mark in place of the expected entry's unheld flag drops a packet behind one sent
# beyond the limit, and the last change shows that the early run reaches a report passing its own
# plane's held reports
RELEASE_22 := HOLD=false,DISCARD_SHARE=false
JUMP_NARROW := PACKETS=7,OTHER_PACKETS=7,SENDER_AHEAD=0,SOURCE_ON_OWN_PLANE=true
REORDER_SWITCHES := rru_reorder_lag:$(RELEASE_22):DROP_WINDOW \
                    rru_reorder_lag:HOLD=false:DROP_WINDOW \
                    rru_reorder_discard:$(RELEASE_22):wait.bound \
                    rru_reorder_discard:DISCARD_SHARE=false:wait.bound \
                    rru_reorder_discard:DISCARDING=false,WAIT_BOUND=2:wait.bound \
                    rru_reorder_lag:TIE_SKIPS_FULL_HOLD=false:deadlock \
                    rru_reorder_lost:TIE_SKIPS_FULL_HOLD=false:none \
                    rru_reorder_window:$(RELEASE_22),TIE_TURN=false:overtaking.bound \
                    rru_reorder_window:$(RELEASE_22),TIE_TURN=false,BOUNDS=false:DROP_WINDOW \
                    rru_reorder_discard:$(RELEASE_22),GAP_ON_HANDOFF=false,WAIT_BOUND=0:DROP_WINDOW \
                    rru_reorder_held:$(RELEASE_22),JUMP_TURN=false,$(JUMP_NARROW):jump.bound \
                    rru_reorder_held:$(JUMP_NARROW):none \
                    rru_reorder_early:EXPECTED_UNHELD=false:DROP_WINDOW \
                    rru_reorder_early:SHOW_OWN_PLANE_PASS=true:own.plane

model-switches: $(REORDER_RUNS:%=$(MODEL_BUILD)/rru_reorder_%.m)
	@for switch in $(REORDER_SWITCHES); do \
	  base=$${switch%%:*}; rest=$${switch#*:}; change=$${rest%%:*}; expect=$${rest#*:}; \
	  variant=$(MODEL_BUILD)/$${base}_$$(printf %s $$change$$expect | tr -c 'a-zA-Z0-9' '_'); \
	  source=$(MODEL_BUILD)/$$base.m; \
	  sh model/murphi/resize.sh $$source $$variant.m $$(echo $$change | tr , ' ') || exit 1; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $$variant.c $$variant.m > /dev/null || exit 1; \
	  cc -std=c11 -O2 -mcx16 -o $$variant $$variant.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $$variant > $$variant.log 2>&1; \
	  if [ $$? -eq 124 ]; then echo "model $$base $$change: FAIL (over $(MODEL_SECONDS) s)"; exit 1; fi; \
	  result="$$(grep -o '[0-9]* states, [0-9]* rules fired' $$variant.log | tail -1), $$(( $$(date +%s) - start )) s"; \
	  if [ $$expect = none ]; then \
	    grep -q "No error found" $$variant.log || { echo "model $$base $$change: FAIL (error found)"; exit 1; }; \
	    echo "model $$base $$change: no error as expected, $$result"; \
	  else \
	    grep -A2 "error trace for the error" $$variant.log | grep -q "$$expect" \
	      || { echo "model $$base $$change: FAIL (no $$expect error)"; exit 1; }; \
	    echo "model $$base $$change: $$expect as expected, $$result, $$(grep -c '"core cycle"' $$variant.log) cycles"; \
	  fi; \
	done

model-python:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py
	python3 model/bank_model.py

model-cases:
	python3 model/gen_cases.py
