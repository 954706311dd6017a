# Checks run on every landing: function and coverage on the RTL, and the flow through global placement

# CI's own runs take every core: signoff's verdicts, and the checks' results on the placed database, do not depend on
# how many threads they run on. The flow's stages keep FLOW_THREADS, on which their results may depend.
CI_THREADS := $(shell nproc)

.PHONY: ci ci-function

# The function checks need only the sources, so they run beside synthesis; the checks of the placed design then run
# side by side (ci-flow)
ci:
	$(MAKE) -j 5 --output-sync=target ci-function ci-flow

ci-function:
	signoff run signoff/stq.toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function
