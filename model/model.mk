MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model/murphi
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODELS := rru_protocol rru_pipeline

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
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

model-python:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py
	python3 model/bank_model.py

model-cases:
	python3 model/gen_cases.py
