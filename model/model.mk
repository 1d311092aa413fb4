MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_NAMES := exchange pipeline

.PHONY: model model-tool
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

model-tool:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on a failed property, and timeout on a run past the limit
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@if timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; then \
	    grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'; \
	    touch $@; \
	else \
	    status=$$?; \
	    grep -E 'failed|violated|error' $(MODEL_BUILD)/$*.log | head -n 5; \
	    grep -v -E 'thread [0-9]+:|liveness constraints proved' $(MODEL_BUILD)/$*.log | tail -n 8; \
	    echo "model: $* failed (exit $$status), log in $(MODEL_BUILD)/$*.log" >&2; \
	    exit 1; \
	fi
