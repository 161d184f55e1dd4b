# MODEL CHECKS
MODEL_BUILD   ?= build/model
MODEL_NAMES   := niu_messages niu_pipeline
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur

# The message model's runs are finite, so a state with no rule enabled is a
# deadlock. The pipeline steps a cycle in every state and checks draining itself.
MODEL_DEADLOCK_niu_messages := stuck
MODEL_DEADLOCK_niu_pipeline := off

model: model-rumur $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)
	@cat $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

model-rumur:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	    echo "model: rumur is not installed (Debian package rumur), so the protocol models can't run"; \
	    exit 1; }

$(MODEL_BUILD)/%.c: model/%.m | model-rumur
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A run that times out or crashes fails like one that finds an error.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.run
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	    echo "model $*: FAIL, ran past $(MODEL_TIMEOUT) s, so the model must be cut down"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    grep -A3 "error trace for" $(MODEL_BUILD)/$*.log; \
	    echo "model $*: FAIL (exit $$status), trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	states=$$(grep -E "^[[:space:]]+[0-9]+ states," $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	echo "model $*: PASS, $$states (wall $$seconds s)" | tee $@

.PHONY: model model-rumur
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.run $(MODEL_BUILD)/%.log
