# Whole sign-off of both levels and the project's own checks, outside CI. From a clean checkout this rebuilds
# the stock block from synthesis to GDS, then the late kit ECO on a copy of its routed database.
#   stq      the stock block (signoff/stq.toml)
#   stq_eco  the block after the late kit ECO (signoff/stq_eco.toml)
# Sign-off of the stock block and the ECO build run side by side (six and eight threads), then stq_eco's sign-off
# on eleven. Every part runs even when one before it fails, and the target fails at the end if any part failed.

SIGNOFF_RUN_THREADS ?= 6
# stq_eco's sign-off runs alone, so it takes more jobs
SIGNOFF_ECO_THREADS ?= 11
# The late kit ECO's threads while it runs beside stq's sign-off, so that a larger FLOW_THREADS for the stages
# that run alone does not oversubscribe the machine. The closure ECO's second round wrote the same database at
# 6 and 8 threads (threads-6-1); the late kit ECO has not been compared across thread counts.
LATE_ECO_THREADS ?= $(FLOW_THREADS)
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-stq signoff-stq-eco signoff-stock-and-eco

signoff-stq: $(FLOW_BUILD)/9_final.gds
	signoff run signoff/stq.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_RUN_THREADS)

signoff-stq-eco: $(ECO_BUILD)/9_eco_vt.gds $(ECO_BUILD)/changed_instances.txt
	signoff run signoff/stq_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_ECO_THREADS)

signoff:
	@status=0; \
	$(MAKE) --no-print-directory $(FLOW_BUILD)/9_final.gds || exit 1; \
	$(MAKE) --no-print-directory -j 2 signoff-stq late-eco FLOW_THREADS=$(LATE_ECO_THREADS) || status=1; \
	$(MAKE) --no-print-directory signoff-stq-eco || status=1; \
	$(MAKE) --no-print-directory -j 4 checks check-cases-scripts DB=$(FLOW_BUILD)/9_final.odb || status=1; \
	$(MAKE) --no-print-directory check-eco || status=1; \
	echo "signoff: stq $$(grep -o '"verdict": *"[A-Z]*"' $(BUILD)/signoff/stq/report.json 2>/dev/null || echo none)," \
		"stq_eco $$(grep -o '"verdict": *"[A-Z]*"' $(BUILD)/signoff/stq_eco/report.json 2>/dev/null || echo none)"; \
	exit $$status
