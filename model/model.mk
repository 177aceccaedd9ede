MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model/murphi
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODELS := rru_protocol rru_pipeline rru_reorder rru_reorder_stores

# the reorder model restarts a finished workload, so a state that no cycle changes is a deadlock
MODEL_DEADLOCK_rru_reorder := stuttering
MODEL_DEADLOCK_rru_reorder_stores := stuttering

# the store run of the reorder model: five packets of one source and three of the other
REORDER_STORES := PACKETS=5 OTHER_PACKETS=3

.PHONY: model model-python model-cases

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
	  echo "model $$name: PASS, $$(grep -o '[0-9]* states' $(MODEL_BUILD)/$$name.log | tail -1), $$(( $$(date +%s) - start )) s"; \
	done

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(or $(MODEL_DEADLOCK_$*),off) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(or $(MODEL_DEADLOCK_$*),off) --output $@ $<

$(MODEL_BUILD)/rru_reorder_stores.m: $(MODEL_SOURCE)/rru_reorder.m model/murphi/resize.sh model/model.mk
	mkdir -p $(MODEL_BUILD)
	sh model/murphi/resize.sh $< $@ $(REORDER_STORES)

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

model-python:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py
	python3 model/bank_model.py

model-cases:
	python3 model/gen_cases.py
