# Clock tree and global route, ahead of the routed flow. Neither target is part of ci or ci-flow.

.PHONY: cts groute

# Clock tree and post-tree repair
CTS_INPUTS := $(FLOW_BUILD)/5_place.odb flow/scripts/cts.tcl flow/settings.tcl flow/sdc/stq_func.sdc flow/sdc/stq_scan.sdc

$(FLOW_BUILD)/6_cts.sha256: $(CTS_INPUTS) FORCE
	$(stamp)

$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/6_cts.sha256
	$(call run_stage,6_cts,$(OPENROAD_STAGE) flow/scripts/cts.tcl)
	@cat $(FLOW_REPORTS)/cts_timing.txt

cts: $(FLOW_BUILD)/6_cts.odb

# Global route
$(FLOW_BUILD)/7_groute.sha256: $(FLOW_BUILD)/6_cts.odb flow/scripts/groute.tcl flow/settings.tcl FORCE
	$(stamp)

$(FLOW_BUILD)/7_groute.odb: $(FLOW_BUILD)/7_groute.sha256
	$(call run_stage,7_groute,$(OPENROAD_STAGE) flow/scripts/groute.tcl)
	@cat $(FLOW_REPORTS)/groute_overflow.txt

groute: $(FLOW_BUILD)/7_groute.odb
