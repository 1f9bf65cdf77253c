# Commit protocol models

MODEL_BUILD := build/model
MODEL_NAMES := commit_protocol commit_pipeline
MODEL_TIMEOUT := 300

.PHONY: model model-erratum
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

# Old record input rules of steppings A and B: the constants each variant
# turns off, and the error it must stop at
ERRATUM_NAMES := hang duplicate loss
ERRATUM_OFF_hang := SPLIT_FIX
ERRATUM_OFF_duplicate := RESTORE_FIX ALL_INPUT
ERRATUM_OFF_loss := RESTORE_FIX
ERRATUM_EXPECT_hang := deadlock
ERRATUM_EXPECT_duplicate := field lost or committed twice|commit out of stamp order|commit ahead of an older field still to come
ERRATUM_EXPECT_loss := restore dropped an open field

model-erratum: $(ERRATUM_NAMES:%=$(MODEL_BUILD)/commit_protocol_%_verifier)
	@failed=0; \
	$(foreach n,$(ERRATUM_NAMES),expect_$(n)='$(ERRATUM_EXPECT_$(n))';) \
	for name in $(ERRATUM_NAMES); do \
	  log=$(MODEL_BUILD)/commit_protocol_$$name.log; \
	  echo "model-erratum: checking $$name (limit $(MODEL_TIMEOUT) s)"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/commit_protocol_$${name}_verifier > $$log 2>&1; \
	  status=$$?; \
	  error=$$(grep -A2 'error trace for' $$log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	  grep -E 'states, .* rules fired' $$log | tail -1 | sed 's/^[[:space:]]*/  /'; \
	  eval "expect=\$$expect_$$name"; \
	  if [ $$status -eq 124 ]; then \
	    echo "model-erratum: $$name FAILED, no result within $(MODEL_TIMEOUT) s"; failed=1; \
	  elif [ $$status -eq 0 ] || [ -z "$$error" ]; then \
	    echo "model-erratum: $$name FAILED, the expected fault was not found, see $$log"; failed=1; \
	  elif echo "$$error" | grep -qE "$$expect"; then \
	    echo "  $$error"; \
	    echo "model-erratum: $$name found its fault"; \
	  else \
	    echo "  $$error"; \
	    echo "model-erratum: $$name FAILED, expected \"$$expect\", see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# generate a variant with some record input rules off
$(MODEL_BUILD)/commit_protocol_%.m: model/commit_protocol.m
	@mkdir -p $(MODEL_BUILD)
	@script=''; \
	for constant in $(ERRATUM_OFF_$*); do \
	  script="$$script s/^  $$constant: true;/  $$constant: false;/;"; \
	done; \
	[ -n "$$script" ] || { echo "model-erratum: no variant $*"; exit 1; }; \
	sed "$$script" $< > $@.tmp; \
	for constant in $(ERRATUM_OFF_$*); do \
	  grep -q "^  $$constant: false;" $@.tmp || { echo "model-erratum: $$constant not found in $<"; rm -f $@.tmp; exit 1; }; \
	done; \
	mv $@.tmp $@; \
	echo "model-erratum: $@ with $(ERRATUM_OFF_$*) off"

# generate the verifier
$(MODEL_BUILD)/%.c: model/%.m
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --quiet --colour off --threads 1 --pack-state off --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	rumur --quiet --colour off --threads 1 --pack-state off --deadlock-detection stuck --output $@ $<

# compile it
$(MODEL_BUILD)/%_verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
