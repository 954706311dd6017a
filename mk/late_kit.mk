# Late kit release: its banned cells, layer RC and extraction rules, and the ECO on the stock routed database.
# None of these targets is part of ci or ci-flow.

LATE_KIT_BUILD := $(BUILD)/late_kit
LATE_KIT_FILES := $(LATE_KIT_BUILD)/banned_cells.txt $(LATE_KIT_BUILD)/layer_rc.tcl $(LATE_KIT_BUILD)/rcx_patterns.rules
ECO_BUILD := $(BUILD)/eco
ECO_STOCK_DB := $(FLOW_BUILD)/9_final.odb

ECO_STAGE := ECO_BUILD=$(ECO_BUILD) LATE_KIT_BUILD=$(LATE_KIT_BUILD) ECO_STOCK_DB=$(ECO_STOCK_DB) \
	FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	timeout 10800 openroad -no_init -threads $(FLOW_THREADS) -exit
ECO_CHANGES := ECO_STOCK_DB=$(ECO_STOCK_DB) ECO_DB=$(ECO_BUILD)/9_eco_vt.odb ECO_BANNED=$(LATE_KIT_BUILD)/banned_cells.txt \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 timeout 900 openroad -no_init -threads 1 -exit

.PHONY: late-kit late-eco check-eco

# Late kit files
$(LATE_KIT_BUILD)/late_kit.sha256: scripts/late_kit.py flow/settings.tcl FORCE
	$(stamp)

$(LATE_KIT_FILES) &: $(LATE_KIT_BUILD)/late_kit.sha256
	timeout 600 python3 scripts/late_kit.py --out $(LATE_KIT_BUILD)

late-kit: $(LATE_KIT_FILES)

# ECO
# The stock database is only read. Logs and reports stay in the ECO's own folder.
$(ECO_BUILD)/9_eco.sha256: $(ECO_STOCK_DB) $(LATE_KIT_FILES) flow/scripts/late_kit_eco.tcl flow/scripts/eco_common.tcl flow/scripts/eco_route.tcl flow/settings.tcl \
	flow/sdc/stq_func.sdc flow/sdc/stq_scan.sdc FORCE
	$(stamp)

$(ECO_BUILD)/9_eco.odb $(ECO_BUILD)/9_eco_vt.odb $(ECO_BUILD)/9_eco_vt.gds $(ECO_BUILD)/changed_instances.txt: \
	private FLOW_LOGS := $(ECO_BUILD)/logs

$(ECO_BUILD)/9_eco.odb: $(ECO_BUILD)/9_eco.sha256
	$(call run_stage,9_eco,$(ECO_STAGE) flow/scripts/late_kit_eco.tcl)
	@cat $(ECO_BUILD)/reports/late_kit_timing.txt

# Vt swaps on the rerouted design
$(ECO_BUILD)/9_eco_vt.sha256: $(ECO_BUILD)/9_eco.odb flow/scripts/late_kit_vt.tcl flow/scripts/eco_common.tcl \
	flow/settings.tcl flow/sdc/stq_func.sdc flow/sdc/stq_scan.sdc FORCE
	$(stamp)

$(ECO_BUILD)/9_eco_vt.odb: $(ECO_BUILD)/9_eco_vt.sha256
	$(call run_stage,9_eco_vt,$(ECO_STAGE) flow/scripts/late_kit_vt.tcl)
	@cat $(ECO_BUILD)/reports/late_kit_vt_timing.txt

# Changed instances, handed off with the ECO. The list is kept only when the change check passes.
$(ECO_BUILD)/changed_instances.txt: $(ECO_BUILD)/9_eco_vt.odb scripts/eco_changes.tcl $(LATE_KIT_BUILD)/banned_cells.txt
	$(call run_stage,eco_changes,ECO_REPORT=$@.new $(ECO_CHANGES) scripts/eco_changes.tcl)
	@grep "^eco_changes" $(FLOW_LOGS)/eco_changes.log
	@mv $@.new $@

# GDS, streamed as the stock one is. The layer file's LEF paths count from the DEF's folder.
$(ECO_BUILD)/9_eco_vt.gds: $(ECO_BUILD)/9_eco_vt.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(ECO_BUILD)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(ECO_BUILD)
	$(call run_stage,9_eco_gds,GDS_ALLOW_EMPTY='fakeregfile_32x46' klayout -zz -rd design_name=stq \
		-rd in_def=$(ECO_BUILD)/9_eco_vt.def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py)

late-eco: $(ECO_BUILD)/9_eco_vt.gds $(ECO_BUILD)/changed_instances.txt

# Checks of the ECO
# The change check must pass on the ECO database, and fail on its two bad inputs. The replacement check, which
# the ECO runs before it edits anything, must fail on a wrong decomposition.
check-eco: $(ECO_BUILD)/changed_instances.txt
	@grep "^replacement check" $(ECO_BUILD)/logs/9_eco.log
	@grep "^eco_changes: banned" $(ECO_BUILD)/logs/eco_changes.log
	$(call expect_failure,eco_changes_over,^eco_changes: banned 0.*: FAIL,ECO_CASE=tests/cases/eco_changes_over.tcl \
		ECO_REPORT=$(CASES_BUILD)/eco_changes_over/changes.txt $(ECO_CHANGES) scripts/eco_changes.tcl)
	$(call expect_failure,eco_changes_banned,^eco_changes: banned [1-9].*: FAIL,ECO_CASE=tests/cases/eco_changes_banned.tcl \
		ECO_REPORT=$(CASES_BUILD)/eco_changes_banned/changes.txt $(ECO_CHANGES) scripts/eco_changes.tcl)
	$(call expect_failure,late_kit_wrong_swap,the replacement differs,ECO_CASE=tests/cases/late_kit_wrong_swap.tcl \
		ECO_CHECK_ONLY=1 $(ECO_STAGE) flow/scripts/late_kit_eco.tcl)
