# Murphi models of the store queue protocol and pipeline, checked with rumur (outside CI)

MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODELS := messages pipeline
MODEL_DIR ?= model

.PHONY: model model-tool
model: model-tool
	@mkdir -p $(MODEL_BUILD)
	@# One model at a time, so the run stays within its threads.
	@for m in $(MODELS); do \
		echo "model: $$m"; \
		rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --value-type int32_t \
			--pack-state off --output $(MODEL_BUILD)/$$m.c $(MODEL_DIR)/stq_$$m.m || exit 1; \
		gcc -std=gnu11 -O2 -mcx16 -o $(MODEL_BUILD)/$$m $(MODEL_BUILD)/$$m.c -lpthread || exit 1; \
		start=$$(date +%s); \
		timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$m > $(MODEL_BUILD)/$$m.log 2>&1; \
		status=$$?; \
		grep -A2 'State Space Explored' $(MODEL_BUILD)/$$m.log | tail -n 1; \
		if [ $$status -ne 0 ] || ! grep -q 'No error found\.' $(MODEL_BUILD)/$$m.log; then \
			grep -A2 'error trace for' $(MODEL_BUILD)/$$m.log; \
			[ $$status -eq 124 ] && echo "model: $$m did not finish in $(MODEL_TIMEOUT) s"; \
			echo "model: $$m failed (exit $$status), see $(MODEL_BUILD)/$$m.log"; \
			exit 1; \
		fi; \
		echo "model: $$m passed in $$(( $$(date +%s) - start )) s"; \
	done

model-tool:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur > /dev/null

# The model check must reject a model with a known fault. Each case is a patch and the message it must fail with.
MODEL_CASES := early_release:load_returned_the_wrong_store no_split_flush:liveness_property_\"queue_empties\"_violated

.PHONY: model-case
model-case: model-tool
	@status=0; \
	for entry in $(MODEL_CASES); do \
		name=$${entry%%:*}; message=$$(echo "$${entry#*:}" | tr _ ' '); \
		dir=$(MODEL_BUILD)/case_$$name; \
		rm -rf $$dir && mkdir -p $$dir && cp -r model $$dir/; \
		patch -s -d $$dir -p1 < tests/cases/model_$$name.patch || exit 1; \
		if $(MAKE) --no-print-directory model MODEL_DIR=$$dir/model MODEL_BUILD=$$dir/build > $$dir.log 2>&1; then \
			echo "model-case: $$name passed, but it should fail"; status=1; \
		elif grep -rqF "$$message" $$dir.log $$dir/build/*.log; then \
			echo "model-case: $$name failed, as it should: $$message"; \
		else \
			echo "model-case: $$name failed for another reason, see $$dir.log"; status=1; \
		fi; \
	done; \
	exit $$status
