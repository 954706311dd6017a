# Physical flow: synthesis through OpenROAD-flow-scripts, then the project's own OpenROAD stages.
# Each stage depends on a hash of its inputs' content, so a stage reruns only when what it reads has changed.

FLOW_BUILD := $(BUILD)/flow
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_THREADS := 8
SIGNOFF_CONFIG ?= signoff/stq.toml

ORFS_WORK := $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/stq/base
# OpenROAD-flow-scripts runs one job at a time, as in a make without -j. Under make -j (make ci) its rule for
# 1_2_yosys.v and 1_2_yosys.sdc, two targets of one recipe, ran synthesis twice.
ORFS := $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

# A stage gets three hours. Detailed routing alone took 47 minutes on an idle machine and passed an hour on a
# busy one.
OPENROAD_STAGE := FLOW_BUILD=$(FLOW_BUILD) FLOW_REPORTS=$(FLOW_REPORTS) FLOW_THREADS=$(FLOW_THREADS) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	timeout 10800 openroad -no_init -threads $(FLOW_THREADS) -exit

# Run a stage with its log, and note how long it took
define run_stage
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(FLOW_LOGS)/$(1).log 2>&1; then \
		tail -n 30 $(FLOW_LOGS)/$(1).log; echo "flow: $(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_LOGS)/times.txt
endef

# Content stamp: rewritten only when the hashes of its prerequisites change
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE synth floorplan pdn scan place check-floorplan check-constraints check-cases ci-flow ci-constraints ci-early

# Synthesis
RTL_FILES := $(sort $(wildcard rtl/*.sv))

$(FLOW_BUILD)/1_synth.sha256: $(RTL_FILES) flow/config.mk FORCE
	$(stamp)

$(FLOW_BUILD)/1_synth.odb: $(FLOW_BUILD)/1_synth.sha256
	@rm -rf $(ORFS_WORK)/results $(ORFS_WORK)/logs $(ORFS_WORK)/reports $(ORFS_WORK)/objects
	$(call run_stage,1_synth,$(ORFS) synth)
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	$(call run_stage,1_synth_count,COUNT_DB=$@ COUNT_REPORT=$(FLOW_REPORTS)/synth_cells.txt \
		$(OPENROAD_STAGE) flow/scripts/cell_count.tcl)
	@cat $(FLOW_REPORTS)/synth_cells.txt

synth: $(FLOW_BUILD)/1_synth.odb

# Floorplan, power grid and scan flops
$(FLOW_BUILD)/2_floorplan.sha256: $(FLOW_BUILD)/1_synth.odb flow/scripts/floorplan.tcl flow/settings.tcl FORCE
	$(stamp)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.sha256
	$(call run_stage,2_floorplan,$(OPENROAD_STAGE) flow/scripts/floorplan.tcl)
	@cat $(FLOW_REPORTS)/floorplan.txt

$(FLOW_BUILD)/3_pdn.sha256: $(FLOW_BUILD)/2_floorplan.odb flow/scripts/pdn.tcl flow/settings.tcl FORCE
	$(stamp)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/3_pdn.sha256
	$(call run_stage,3_pdn,$(OPENROAD_STAGE) flow/scripts/pdn.tcl)

$(FLOW_BUILD)/4_scan.sha256: $(FLOW_BUILD)/3_pdn.odb flow/scripts/scan.tcl flow/settings.tcl FORCE
	$(stamp)

$(FLOW_BUILD)/4_scan.odb: $(FLOW_BUILD)/4_scan.sha256
	$(call run_stage,4_scan,$(OPENROAD_STAGE) flow/scripts/scan.tcl)

floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
scan: $(FLOW_BUILD)/4_scan.odb

# Placement
PLACE_INPUTS := $(FLOW_BUILD)/4_scan.odb flow/scripts/place.tcl flow/settings.tcl flow/layer_rc.tcl flow/sdc/stq_func.sdc \
	flow/sdc/stq_scan.sdc

$(FLOW_BUILD)/5_1_global.sha256: $(PLACE_INPUTS) FORCE
	$(stamp)

$(FLOW_BUILD)/5_1_global.odb: $(FLOW_BUILD)/5_1_global.sha256
	$(call run_stage,5_1_global,$(OPENROAD_STAGE) flow/scripts/place.tcl)

PLACE_FINISH_INPUTS := $(FLOW_BUILD)/5_1_global.odb flow/scripts/place_finish.tcl flow/layer_rc.tcl flow/scripts/stitch.tcl \
	flow/scripts/scan_enable.tcl flow/settings.tcl flow/sdc/stq_func.sdc flow/sdc/stq_scan.sdc

$(FLOW_BUILD)/5_place.sha256: $(PLACE_FINISH_INPUTS) FORCE
	$(stamp)

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/5_place.sha256
	$(call run_stage,5_place,$(OPENROAD_STAGE) flow/scripts/place_finish.tcl)
	@cat $(FLOW_REPORTS)/place_timing.txt

place: $(FLOW_BUILD)/5_place.odb

# Checks on the placed design
CHECK_FLOORPLAN := FLOW_BUILD=$(FLOW_BUILD) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	timeout 600 openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl
CHECK_CONSTRAINTS := CHECK_DB=$(FLOW_BUILD)/5_place.odb PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	timeout 900 openroad -no_init -threads $(FLOW_THREADS) -exit flow/scripts/check_constraints.tcl

check-floorplan: $(FLOW_BUILD)/5_place.odb
	$(CHECK_FLOORPLAN)

check-constraints: $(FLOW_BUILD)/5_place.odb
	$(CHECK_CONSTRAINTS)

# Each bad input must make its check fail. The cases run side by side, the floorplan ones on one thread each.
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_*.tcl))

check-cases: $(FLOW_BUILD)/5_place.odb
	@test -n "$(FLOORPLAN_CASES)" || { echo "no bad inputs for check_floorplan in tests/cases"; exit 1; }
	@mkdir -p $(FLOW_LOGS)
	@for case in $(FLOORPLAN_CASES); do \
		CHECK_CASE=$$case $(CHECK_FLOORPLAN) > $(FLOW_LOGS)/case_$$(basename $$case .tcl).log 2>&1 & \
	done; \
	CHECK_EXTRA_SDC=tests/cases/constraints_unmatched.sdc $(subst -threads $(FLOW_THREADS),-threads 4,$(CHECK_CONSTRAINTS)) \
		> $(FLOW_LOGS)/case_constraints_unmatched.log 2>&1 & \
	wait
	@status=0; \
	for log in $(foreach case,$(FLOORPLAN_CASES),$(FLOW_LOGS)/case_$(basename $(notdir $(case))).log); do \
		if grep -q "^check_floorplan: [1-9]" $$log; then echo "$$log: $$(grep -c '^FAIL' $$log) failed, as they should"; \
		else echo "$$log: the bad input was not caught"; status=1; fi; \
	done; \
	log=$(FLOW_LOGS)/case_constraints_unmatched.log; \
	if grep -q "^FAIL constraints match" $$log; then echo "$$log: the unmatched constraint failed, as it should"; \
	else echo "$$log: the bad input was not caught"; status=1; fi; \
	exit $$status

# Continuous integration: the flow through placement, then its checks and the early sign-off, side by side under
# make -j. They only read the placed database, so they take CI_THREADS (mk/ci.mk).
ci-flow: ci-constraints ci-early check-floorplan check-cases

ci-constraints: $(FLOW_BUILD)/5_place.odb
	$(subst -threads $(FLOW_THREADS),-threads $(CI_THREADS),$(CHECK_CONSTRAINTS))

ci-early: $(FLOW_BUILD)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/5_place.odb -j $(CI_THREADS) --out $(FLOW_BUILD)/signoff_early
