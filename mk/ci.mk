# Checks run on every landing: function and coverage on the RTL, and the flow through global placement

SIGNOFF_THREADS := 4

.PHONY: ci ci-function

ci:
	$(MAKE) -j 2 --output-sync=target ci-function ci-flow

ci-function:
	signoff run signoff/stq.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function
