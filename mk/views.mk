# Hand-off views of both sign-off levels, and their check against the database and sign-off's timing. None of these
# targets is part of ci or ci-flow.

VIEWS_BUILD := $(BUILD)/views
VIEWS_THREADS := 4

# Modes, as in the [[mode]] tables of signoff/stq.toml and signoff/stq_eco.toml
VIEWS_SDC_func := flow/sdc/stq_func.sdc flow/sdc/stq_scan.sdc
VIEWS_SDC_shift := flow/sdc/stq_shift.sdc flow/sdc/stq_scan.sdc

# Sign-off output of each level, read by the check
SIGNOFF_OUT_stq ?= $(BUILD)/signoff/stq
SIGNOFF_OUT_stq_eco ?= $(BUILD)/signoff/stq_eco

VIEWS_OPENROAD := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 timeout 3600 openroad -no_init -threads $(VIEWS_THREADS) -exit

.PHONY: views views-stq views-stq-eco check-views check-views-cases

views: views-stq views-stq-eco

views-stq views-stq-eco: private FLOW_LOGS := $(VIEWS_BUILD)/logs

# Sessions of one level, from its database (without extension), extraction rules and extra layer RC
VIEWS_SESSION = VIEWS_DB=$(2).odb VIEWS_LEVEL=$(1) VIEWS_DIR=$(VIEWS_BUILD)/$(1) VIEWS_RULES=$(3) VIEWS_LAYER_RC=$(4)
VIEWS_CORNER = $(VIEWS_SESSION) VIEWS_CORNER=$(5) $(VIEWS_OPENROAD) flow/scripts/views.tcl
VIEWS_MODE = $(VIEWS_SESSION) VIEWS_MODE=$(5) VIEWS_SDC="$(VIEWS_SDC_$(5))" \
	$(VIEWS_OPENROAD) flow/scripts/views.tcl

# Corners run one after another, then each mode reads back the three corners' parasitics.
define write_views
	@rm -rf $(VIEWS_BUILD)/$(1)
	@mkdir -p $(VIEWS_BUILD)/$(1)
	$(call run_stage,views_$(1)_SS,$(call VIEWS_CORNER,$(1),$(2),$(3),$(4),SS))
	$(call run_stage,views_$(1)_TT,$(call VIEWS_CORNER,$(1),$(2),$(3),$(4),TT))
	$(call run_stage,views_$(1)_FF,$(call VIEWS_CORNER,$(1),$(2),$(3),$(4),FF))
	$(call run_stage,views_$(1)_func,$(call VIEWS_MODE,$(1),$(2),$(3),$(4),func))
	$(call run_stage,views_$(1)_shift,$(call VIEWS_MODE,$(1),$(2),$(3),$(4),shift))
	cp $(2).gds $(VIEWS_BUILD)/$(1)/stq.gds
	cp $(2).v $(VIEWS_BUILD)/$(1)/stq.v
endef

views-stq: $(FLOW_BUILD)/9_final.gds
	$(call write_views,stq,$(FLOW_BUILD)/9_final,$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules,)

views-stq-eco: $(ECO_BUILD)/9_eco_vt.gds $(ECO_BUILD)/changed_instances.txt $(LATE_KIT_FILES)
	$(call write_views,stq_eco,$(ECO_BUILD)/9_eco_vt,$(LATE_KIT_BUILD)/rcx_patterns.rules,$(LATE_KIT_BUILD)/layer_rc.tcl)
	cp $(ECO_BUILD)/changed_instances.txt $(VIEWS_BUILD)/stq_eco/

# Check of the views
# Each level is checked once against its own database and sign-off output. A moved pin and a shifted arc must each
# fail the check.
# The inputs are compared with their own worst paths, which a timing session on the views' parasitics finds for
# each corner, since sign-off records only the worst path of each endpoint.
CHECK_VIEWS = VIEWS_DIR=$(VIEWS_BUILD)/$(1) VIEWS_DB=$(2) VIEWS_SIGNOFF=$(3) VIEWS_CONFIG=$(4) \
	VIEWS_INPUT_SLACKS=$(CHECKS_BUILD)/views/$(1)_inputs \
	timeout 900 openroad -python -no_init -threads 1 -exit scripts/check_views.py
INPUT_SLACKS = VIEWS_DIR=$(VIEWS_BUILD)/$(1) VIEWS_DB=$(2) VIEWS_CORNER=$(3) \
	INPUT_SLACKS=$(CHECKS_BUILD)/views/$(1)_inputs/inputs_$(3).tsv PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	timeout 1800 openroad -no_init -threads 1 -exit scripts/input_slacks.tcl

define input_slacks
	@rm -rf $(CHECKS_BUILD)/views/$(1)_inputs
	@mkdir -p $(CHECKS_BUILD)/views/$(1)_inputs
	@status=0; \
	for corner in SS TT FF; do \
		$(call INPUT_SLACKS,$(1),$(2),$$corner) > $(CHECKS_BUILD)/views/$(1)_inputs/$$corner.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h "^input_slacks" $(CHECKS_BUILD)/views/$(1)_inputs/*.log; \
	if [ $$status -ne 0 ]; then echo "input slacks of $(1) failed, see $(CHECKS_BUILD)/views/$(1)_inputs"; exit 1; fi
endef

$(CHECKS_BUILD)/views/stq.log: FORCE
	@mkdir -p $(@D)
	$(call input_slacks,stq,$(FLOW_BUILD)/9_final.odb)
	$(call run_check,check_views,$(call CHECK_VIEWS,stq,$(FLOW_BUILD)/9_final.odb,$(SIGNOFF_OUT_stq),signoff/stq.toml))

$(CHECKS_BUILD)/views/stq_eco.log: FORCE
	@mkdir -p $(@D)
	$(call input_slacks,stq_eco,$(ECO_BUILD)/9_eco_vt.odb)
	$(call run_check,check_views,$(call CHECK_VIEWS,stq_eco,$(ECO_BUILD)/9_eco_vt.odb,$(SIGNOFF_OUT_stq_eco),signoff/stq_eco.toml))

check-views: $(CHECKS_BUILD)/views/stq.log $(CHECKS_BUILD)/views/stq_eco.log
	@for log in $^; do echo "$$log:"; grep "^views\|^check_views" $$log; done

check-views-cases:
	$(call expect_failure,views_pin_moved,^FAIL abstract: port clk,VIEWS_CASE=tests/cases/views_pin_moved.py \
		$(call CHECK_VIEWS,stq,$(FLOW_BUILD)/9_final.odb,$(SIGNOFF_OUT_stq),signoff/stq.toml))
	$(call expect_failure,views_arc_shifted,^FAIL SS: st0_rsp_valid model slack,VIEWS_CASE=tests/cases/views_arc_shifted.py \
		$(call CHECK_VIEWS,stq,$(FLOW_BUILD)/9_final.odb,$(SIGNOFF_OUT_stq),signoff/stq.toml))
	$(call expect_failure,views_input_arc_far,^FAIL SS: st1_req_addr\[3\] model slack,\
		VIEWS_CASE=tests/cases/views_input_arc_far.py \
		$(call CHECK_VIEWS,stq,$(FLOW_BUILD)/9_final.odb,$(SIGNOFF_OUT_stq),signoff/stq.toml))
	@# A listed miss: a 150 ps longer arc stays inside the tolerance
	@if VIEWS_CASE=tests/cases/views_input_arc_shifted.py $(call CHECK_VIEWS,stq,$(FLOW_BUILD)/9_final.odb,$(SIGNOFF_OUT_stq),signoff/stq.toml) \
		> $(CASES_BUILD)/views_input_arc_shifted.log 2>&1; then \
		echo "views_input_arc_shifted: passed, a listed miss: $$(grep -m 1 'SS inputs' $(CASES_BUILD)/views_input_arc_shifted.log)"; \
	else \
		echo "views_input_arc_shifted: now fails, see $(CASES_BUILD)/views_input_arc_shifted.log"; \
	fi
