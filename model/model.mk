MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MURPHI_MODELS := lane_pipeline link_handshake

.PHONY: model model-test
.SECONDARY: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.c)

# MURPHI

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A verifier exits non-zero on any error, and timeout exits 124 past the limit.
model: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.verifier)
	set -e; for name in $(MURPHI_MODELS); do \
	  echo "model $$name"; \
	  if ! timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    grep -v "states explored" $(MODEL_BUILD)/$$name.log | head -60; \
	    echo "model $$name failed or ran past $(MODEL_TIME_LIMIT) s"; \
	    exit 1; \
	  fi; \
	  grep -q "No error found" $(MODEL_BUILD)/$$name.log; \
	  grep "states, .* rules fired" $(MODEL_BUILD)/$$name.log; \
	done

# PYTHON MODEL

model-test:
	python3 -m pytest -q $(MODEL_SOURCE)/../tests/model
