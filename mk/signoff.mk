# Whole sign-off of the routed design and the project's own checks, outside CI. From a clean checkout this
# rebuilds everything from synthesis to GDS first.

SIGNOFF_RUN_THREADS := 8

.PHONY: signoff signoff-run

signoff-run: $(FLOW_BUILD)/9_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_RUN_THREADS)

signoff: signoff-run
	$(MAKE) --no-print-directory -j 4 checks check-cases-scripts DB=$(FLOW_BUILD)/9_final.odb
