# Protocol models and the Python reference model

# Install: apt-get install rumur (Debian package rumur), and pip install pytest.
RUMUR ?= rumur
PYTHON ?= python3
MODEL_DIR := build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300

MURPHI_MODELS := rov_messages rov_slice_pipeline

# The message model ends every run in a quiet state, so any state without a move is a deadlock.
rov_messages_FLAGS := --deadlock-detection stuck

# Scalarset schedules enumerate every permutation of the ten slots, so they stay off.
rov_slice_pipeline_FLAGS := --deadlock-detection stuttering --scalarset-schedules off

.PHONY: $(MURPHI_MODELS:%=murphi-%)

model: $(MURPHI_MODELS:%=murphi-%)

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

$(MODEL_DIR)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off $($*_FLAGS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A run past the time limit, an error trace or a missing verdict fails.
$(MURPHI_MODELS:%=murphi-%): murphi-%: $(MODEL_DIR)/%
	@echo "model $*: running, limit $(MODEL_TIME_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1; code=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$code -eq 124 ]; then echo "model $*: FAIL, still running after $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$code -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  grep -A3 "error trace for the error" $(MODEL_DIR)/$*.log; \
	  echo "model $*: FAIL, exit $$code, trace in $(MODEL_DIR)/$*.log"; exit 1; \
	fi; \
	states=$$(grep -E "^[[:space:]]+[0-9]+ states," $(MODEL_DIR)/$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	echo "model $*: PASS in $$seconds s, $$states"
