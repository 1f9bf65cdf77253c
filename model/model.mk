# Commit protocol models

MODEL_BUILD := build/model
MODEL_NAMES := commit_protocol commit_pipeline
MODEL_TIMEOUT := 300

.PHONY: model
.SECONDARY:

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%_verifier)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name (limit $(MODEL_TIMEOUT) s)"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$${name}_verifier \
	    > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E 'cover "|states, .* rules fired' $(MODEL_BUILD)/$$name.log | sed 's/^[[:space:]]*/  /'; \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name FAILED, no result within $(MODEL_TIMEOUT) s"; failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log | sed -n 3p; \
	    echo "model: $$name FAILED, see $(MODEL_BUILD)/$$name.log"; failed=1; \
	  else \
	    echo "model: $$name passed"; \
	  fi; \
	done; \
	exit $$failed

# generate the verifier
$(MODEL_BUILD)/%.c: model/%.m
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --quiet --colour off --threads 1 --pack-state off --deadlock-detection stuck --output $@ $<

# compile it
$(MODEL_BUILD)/%_verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
