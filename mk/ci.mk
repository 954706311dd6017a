# Checks run on every landing: function and coverage on the RTL, and the flow through global placement

# CI's own runs take the cores that the flow leaves: signoff's verdicts, and the checks' results on the placed
# database, do not depend on how many threads they run on. The flow's stages keep FLOW_THREADS, on which their
# results may depend. The function checks run beside synthesis and global placement, so they leave placement its
# threads, and the checks of the placed design come after it and take every core.
CI_THREADS := $(shell nproc)
CI_FUNCTION_THREADS = $(shell threads=$$(( $(CI_THREADS) - $(FLOW_THREADS) )); echo $$(( threads < 2 ? 2 : threads )))

.PHONY: ci ci-function

# The function checks need only the sources, so they run beside synthesis; the checks of the placed design then run
# side by side (ci-flow)
ci:
	$(MAKE) -j 5 --output-sync=target ci-function ci-flow

ci-function:
	signoff run signoff/stq.toml -j $(CI_FUNCTION_THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function
