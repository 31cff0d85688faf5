MODEL_DIR := build/model
MODEL_NAMES := haboob_messages haboob_pipeline
MODEL_THREADS := 4
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.run

# every call reruns both checks, and a time-out or a missing verdict fails like an error
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.run)
	set -e; for name in $(MODEL_NAMES); do \
	  timeout 300 ./$(MODEL_DIR)/$$name.run > $(MODEL_DIR)/$$name.log || { tail -n 60 $(MODEL_DIR)/$$name.log; exit 1; }; \
	  grep -q "No error found" $(MODEL_DIR)/$$name.log; \
	  echo "$$name: $$(grep 'states,' $(MODEL_DIR)/$$name.log)"; \
	done

$(MODEL_DIR)/%.c: models/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_DIR)/%.run: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
