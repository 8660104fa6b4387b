# MODEL CHECKING

MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODELS := lanes aligner

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.log)

.SECONDARY: $(MODELS:%=$(MODEL_DIR)/%.c) $(MODELS:%=$(MODEL_DIR)/%)

$(MODEL_DIR)/%.c: murphi/%.m
	@command -v rumur >/dev/null || { echo "rumur not found: install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# The log is written under a temporary name so that a failed check runs again.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	$< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	@echo "$*: $$(grep -E 'states, .* rules fired' $@)"
