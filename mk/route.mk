# Clock tree, routing, fill and GDS, after placement. None of these targets is part of ci or ci-flow.

.PHONY: cts groute route eco final gds

# Clock tree and post-tree repair
CTS_INPUTS := $(FLOW_BUILD)/5_place.odb flow/scripts/cts.tcl flow/scripts/split_leaves.tcl flow/scripts/restitch.tcl flow/settings.tcl flow/layer_rc.tcl flow/sdc/stq_func.sdc flow/sdc/stq_scan.sdc

$(FLOW_BUILD)/6_3_setup.sha256: $(CTS_INPUTS) FORCE
	$(stamp)

$(FLOW_BUILD)/6_3_setup.odb: $(FLOW_BUILD)/6_3_setup.sha256
	$(call run_stage,6_cts,$(OPENROAD_STAGE) flow/scripts/cts.tcl)
	@cat $(FLOW_REPORTS)/cts_timing.txt

# Hold repair, functional mode
$(FLOW_BUILD)/6_4_hold.sha256: $(FLOW_BUILD)/6_3_setup.odb flow/scripts/hold.tcl flow/settings.tcl flow/layer_rc.tcl \
	flow/sdc/stq_func.sdc flow/sdc/stq_scan.sdc FORCE
	$(stamp)

$(FLOW_BUILD)/6_4_hold.odb: $(FLOW_BUILD)/6_4_hold.sha256
	$(call run_stage,6_hold,$(OPENROAD_STAGE) flow/scripts/hold.tcl)
	@cat $(FLOW_REPORTS)/hold_timing.txt

# Hold repair, shift mode
$(FLOW_BUILD)/6_cts.sha256: $(FLOW_BUILD)/6_4_hold.odb flow/scripts/shift_hold.tcl flow/settings.tcl flow/layer_rc.tcl \
	flow/sdc/stq_shift.sdc flow/sdc/stq_scan.sdc FORCE
	$(stamp)

$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/6_cts.sha256
	$(call run_stage,6_shift_hold,$(OPENROAD_STAGE) flow/scripts/shift_hold.tcl)
	@cat $(FLOW_REPORTS)/shift_hold_timing.txt

cts: $(FLOW_BUILD)/6_cts.odb

# Global route and repair on its estimates
$(FLOW_BUILD)/7_groute.sha256: $(FLOW_BUILD)/6_cts.odb flow/scripts/groute.tcl flow/settings.tcl flow/layer_rc.tcl \
	flow/sdc/stq_func.sdc flow/sdc/stq_scan.sdc FORCE
	$(stamp)

$(FLOW_BUILD)/7_groute.odb: $(FLOW_BUILD)/7_groute.sha256
	$(call run_stage,7_groute,$(OPENROAD_STAGE) flow/scripts/groute.tcl)
	@cat $(FLOW_REPORTS)/groute_overflow.txt

groute: $(FLOW_BUILD)/7_groute.odb

# Fill and detailed route
$(FLOW_BUILD)/8_route.sha256: $(FLOW_BUILD)/7_groute.odb flow/scripts/droute.tcl flow/settings.tcl FORCE
	$(stamp)

$(FLOW_BUILD)/8_route.odb: $(FLOW_BUILD)/8_route.sha256
	$(call run_stage,8_route,$(OPENROAD_STAGE) flow/scripts/droute.tcl)

route: $(FLOW_BUILD)/8_route.odb

# Closure ECO on the extracted routed design
$(FLOW_BUILD)/8_eco.sha256: $(FLOW_BUILD)/8_route.odb flow/scripts/eco.tcl flow/scripts/eco_common.tcl flow/scripts/eco_route.tcl flow/settings.tcl flow/layer_rc.tcl \
	flow/sdc/stq_func.sdc flow/sdc/stq_scan.sdc FORCE
	$(stamp)

$(FLOW_BUILD)/8_eco.odb: $(FLOW_BUILD)/8_eco.sha256
	$(call run_stage,8_eco,$(OPENROAD_STAGE) flow/scripts/eco.tcl)
	@cat $(FLOW_REPORTS)/eco_timing.txt

# Second round on the rerouted design: slew and capacitance, then a full reroute
$(FLOW_BUILD)/8_fix.sha256: $(FLOW_BUILD)/8_eco.odb flow/scripts/eco_slew.tcl flow/scripts/eco_common.tcl flow/scripts/eco_route.tcl flow/settings.tcl flow/layer_rc.tcl \
	flow/sdc/stq_func.sdc flow/sdc/stq_scan.sdc FORCE
	$(stamp)

$(FLOW_BUILD)/8_fix.odb: $(FLOW_BUILD)/8_fix.sha256
	$(call run_stage,8_fix,$(OPENROAD_STAGE) flow/scripts/eco_slew.tcl)
	@cat $(FLOW_REPORTS)/eco_slew_timing.txt

# The second round writes its SPEF after its database.
$(FLOW_BUILD)/8_fix.spef: $(FLOW_BUILD)/8_fix.odb ;

# Last round: setup by Vt swaps on the routed design, with no new placement or routing
$(FLOW_BUILD)/8_vt.sha256: $(FLOW_BUILD)/8_fix.odb $(FLOW_BUILD)/8_fix.spef flow/scripts/eco_vt.tcl flow/scripts/eco_common.tcl flow/settings.tcl \
	flow/sdc/stq_func.sdc flow/sdc/stq_scan.sdc FORCE
	$(stamp)

$(FLOW_BUILD)/8_vt.odb: $(FLOW_BUILD)/8_vt.sha256
	$(call run_stage,8_vt,$(OPENROAD_STAGE) flow/scripts/eco_vt.tcl)
	@cat $(FLOW_REPORTS)/eco_vt_timing.txt

eco: $(FLOW_BUILD)/8_vt.odb

# Hand-off netlist, DEF and SDC
$(FLOW_BUILD)/9_final.sha256: $(FLOW_BUILD)/8_vt.odb flow/scripts/final.tcl flow/settings.tcl flow/sdc/stq_func.sdc \
	flow/sdc/stq_scan.sdc FORCE
	$(stamp)

$(FLOW_BUILD)/9_final.odb: $(FLOW_BUILD)/9_final.sha256
	$(call run_stage,9_final,$(OPENROAD_STAGE) flow/scripts/final.tcl)

final: $(FLOW_BUILD)/9_final.odb

# GDS
# The register files have no layout of their own in the kit, so their cells stay empty in the GDS. The layer
# file's LEF paths count from the DEF's folder.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_BUILD)/9_final.gds: $(FLOW_BUILD)/9_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(FLOW_BUILD)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(FLOW_BUILD)
	$(call run_stage,9_gds,GDS_ALLOW_EMPTY='fakeregfile_32x46' klayout -zz -rd design_name=stq \
		-rd in_def=$(FLOW_BUILD)/9_final.def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py)

gds: $(FLOW_BUILD)/9_final.gds

# Wires that the ECOs changed, against the nets they changed and the nets that their routes removed by name.
# Not part of make signoff.
ECO_WIRES = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 timeout 1800 openroad -no_init -threads 1 -exit scripts/eco_wires.tcl
rerouted = $(wildcard $(1)_rerouted.txt)

.PHONY: check-eco-wires
check-eco-wires:
	set -o pipefail; ECO_WIRES_BEFORE=$(FLOW_BUILD)/8_route.odb ECO_WIRES_AFTER=$(FLOW_BUILD)/8_eco.odb \
		ECO_WIRES_REROUTED=$(call rerouted,$(FLOW_REPORTS)/eco_drc) $(ECO_WIRES) | grep "^eco_wires"
	set -o pipefail; ECO_WIRES_BEFORE=$(FLOW_BUILD)/8_eco.odb ECO_WIRES_AFTER=$(FLOW_BUILD)/8_fix.odb \
		ECO_WIRES_REROUTED=$(call rerouted,$(FLOW_REPORTS)/eco_slew_drc) $(ECO_WIRES) | grep "^eco_wires"
	set -o pipefail; ECO_WIRES_BEFORE=$(FLOW_BUILD)/9_final.odb ECO_WIRES_AFTER=$(ECO_BUILD)/9_eco.odb \
		ECO_WIRES_REROUTED=$(call rerouted,$(ECO_BUILD)/reports/late_kit_drc) $(ECO_WIRES) | grep "^eco_wires"
