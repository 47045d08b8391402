MODEL_BUILD := build/model
MODEL_NAMES := slot_protocol accumulate_pipeline
MODEL_TIMEOUT := 300
MODEL_THREADS := 4

.PHONY: model model_tools $(MODEL_NAMES:%=model_%)
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

model: $(MODEL_NAMES:%=model_%)

model_tools:
	@for tool in rumur gcc timeout; do \
	  command -v $$tool > /dev/null || { echo "model: $$tool not found" >&2; exit 1; }; \
	done

$(MODEL_BUILD)/%.c: model/%.m | model_tools
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A pass needs both a zero status and the verifier's own verdict.
$(MODEL_NAMES:%=model_%): model_%: $(MODEL_BUILD)/% model_tools
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	grep -A 3 'error trace for' $(MODEL_BUILD)/$*.log; \
	grep 'states,' $(MODEL_BUILD)/$*.log; \
	test $$status -eq 0 && grep -q 'No error found' $(MODEL_BUILD)/$*.log \
	  || { echo "model: $* failed with status $$status, see $(MODEL_BUILD)/$*.log" >&2; exit 1; }
