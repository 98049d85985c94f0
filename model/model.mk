MODEL_BUILD := build/model
MODEL_NAMES := link_messages tx_pipeline
MODEL_TIME_LIMIT := 300
MODEL_THREADS := 4

.PHONY: model model-tools $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)

model-tools:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null || { echo "rumur is not installed"; exit 1; }

$(MODEL_BUILD)/%.c: model/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

# the verifier is multithreaded and needs 16-byte compare-and-swap
$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a run past the limit ends with status 124 and fails like an error
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	@echo "checking $*, log in $(MODEL_BUILD)/$*.log"
	@timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -v "states explored in\|liveness constraints proved" $(MODEL_BUILD)/$*.log | tail -n 40; \
	if [ $$status -eq 124 ]; then echo "$*: stopped after $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$*: failed with status $$status"; exit 1; fi; \
	grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "$*: no result in the log"; exit 1; }
