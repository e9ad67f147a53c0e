# PROTOCOL MODELS

MODEL_DIR := build/models
MODEL_NAMES := messages pipeline
MODEL_BINS := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
MODEL_TIMEOUT := 300

.PHONY: model

model: $(MODEL_BINS)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  if timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 \
	     && grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    grep -E "states, .* rules fired" $(MODEL_DIR)/$$name.log; \
	  else \
	    grep -v "states explored in\|liveness constraints" $(MODEL_DIR)/$$name.log | tail -n 60; \
	    echo "model $$name FAILED, see $(MODEL_DIR)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

$(MODEL_DIR)/%.c: models/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads 4 --output $@ $<

$(MODEL_BINS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
