# Murphi models of the credit link and the output queue (rumur), run outside CI

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODELS := credit_link output_queue

# Each verifier exits non-zero on a property failure, and timeout stops one
# that runs past its time, so both count as a failed model.
model: $(MODELS:%=$(MODEL_DIR)/%)
	@status=0; \
	for name in $(MODELS); do \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  code=$$?; \
	  states=$$(grep -h 'states, .* rules fired' $(MODEL_DIR)/$$name.log | sed 's/^[[:space:]]*//; s/\.$$//'); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "PASS $$name: $$states"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "FAIL $$name: not finished in $(MODEL_SECONDS) s"; status=1; \
	  else \
	    echo "FAIL $$name: $$states, see $(MODEL_DIR)/$$name.log"; status=1; \
	  fi; \
	done; \
	exit $$status

.PRECIOUS: $(MODEL_DIR)/%.c

# rumur is Debian's package of the Murphi model checker
$(MODEL_DIR)/%.c: model/%.m
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
