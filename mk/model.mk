# REFERENCE MODEL AND MURPHI MODELS

MODEL_BUILD := $(BUILD)/model
MODEL_SOURCE := model/murphi
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

# Depth bound for each Murphi model, 0 for a complete search
MODEL_BOUND_lane_window := 24
MODEL_BOUND_lane_pipeline := 0

# Rules each model must be seen to need
MODEL_RULES_lane_window := EPOCH_CHECK ACK_AFTER_BOTH EPOCH_IN_ORDER OPEN_AFTER_RUN
MODEL_RULES_lane_pipeline := ROW_AFTER_WRITE SECOND_TEST NEXT_HEAD FORWARD_WAITS DRAIN_AFTER_WAIT

MURPHI_MODELS := lane_window lane_pipeline

model: model-murphi model-rules model-test

model-test:
	python3 -m pytest --version > /dev/null 2>&1 || python3 -m pip install --quiet pytest
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider tests/model

model-murphi: $(MURPHI_MODELS:%=model-murphi-%)

model-rules: $(MURPHI_MODELS:%=model-rules-%)

model-rumur:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

# A verifier exits non-zero on an error, and timeout makes an unfinished run fail too.
model-murphi-%: model-rumur
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --bound $(or $(MODEL_BOUND_$*),0) --output $(MODEL_BUILD)/$*.c $(MODEL_SOURCE)/$*.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || { grep -v "states explored in" $(MODEL_BUILD)/$*.log | tail -60; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log

# Each rule switched off must give a counterexample.
model-rules-%: model-rumur
	mkdir -p $(MODEL_BUILD)/rules
	for rule in $(MODEL_RULES_$*); do \
	  variant=$(MODEL_BUILD)/rules/$*_$$rule; \
	  sed "s/^  $$rule: true;/  $$rule: false;/" $(MODEL_SOURCE)/$*.m > $$variant.m; \
	  grep -q "^  $$rule: false;" $$variant.m || exit 1; \
	  rumur --threads $(MODEL_THREADS) --bound $(MODEL_BOUND_$*) --output $$variant.c $$variant.m || exit 1; \
	  cc -O2 -mcx16 -o $$variant $$variant.c -lpthread || exit 1; \
	  timeout $(MODEL_TIME_LIMIT) $$variant > $$variant.log 2>&1; \
	  grep -A2 "error trace for" $$variant.log | tail -1 | sed "s/^\s*/$* $$rule off: /"; \
	  grep -q "error trace for" $$variant.log || { echo "$* $$rule off: no counterexample"; exit 1; }; \
	done

.PHONY: model model-test model-murphi model-rules model-rumur
