# Checks of a layout database that sign-off does not make; each is redone only when what it reads has changed

CHECKS_BUILD := $(BUILD)/checks
DB ?= $(BUILD)/flow/9_final.odb
CLOCK_DB ?= $(DB)
CHECK_DIR := $(CHECKS_BUILD)/$(basename $(notdir $(DB)))
CLOCK_DIR := $(CHECKS_BUILD)/$(basename $(notdir $(CLOCK_DB)))
CASES_BUILD := $(CHECKS_BUILD)/cases

# Limits
# The SLVT share is the specification's. Skew and insertion delay are the plan's clock tree targets at SS
# (section Clocking).
SLVT_LIMIT_PCT ?= 35
SKEW_LIMIT_PS ?= 100
INSERTION_LIMIT_PS ?= 450

# Every tool runs on one thread, so that make -j 4 keeps to four cores.
CHECK_OPENROAD := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 timeout 900 openroad -no_init -threads 1 -exit
CHECK_TOOLS := openroad yosys iverilog vvp timeout sha256sum
SCAN_SOURCES := scripts/scan_shift_tb.sv scripts/icg_model.sv model/fakeregfile_32x46.sv
RESET_SOURCES := scripts/reset_tb.sv scripts/icg_model.sv model/fakeregfile_32x46.sv
RESET_RTL := rtl/stq_pkg.sv $(filter-out rtl/stq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CLOCK_INPUTS := scripts/clock_skew.tcl flow/settings.tcl flow/layer_rc.tcl flow/sdc/stq_func.sdc flow/sdc/stq_scan.sdc

# Content stamp of the prerequisites, with the limits given as argument
define check_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE check-tools,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a check into its log, which is kept only when the command succeeds and prints its verdict
define run_check
	@echo "checks: $(notdir $(basename $@)) in $(@D)"
	@start=$$(date +%s); \
	( $(2) ) > $@.run 2>&1; \
	status=$$?; \
	echo "$@ $$(( $$(date +%s) - start )) s, exit $$status" >> $(CHECKS_BUILD)/times.txt; \
	if [ $$status -eq 0 ] && grep -q "^$(1) PASS" $@.run; then \
		mv $@.run $@; \
	else \
		tail -n 25 $@.run; echo "checks: $(notdir $@) failed (exit $$status), see $@.run"; exit 1; \
	fi
endef

# A bad input must make its check fail with the expected message
define expect_failure
	@mkdir -p $(CASES_BUILD)/$(1)
	@if ( $(3) ) > $(CASES_BUILD)/$(1).log 2>&1; then \
		echo "$(1): the bad input passed"; exit 1; \
	elif line=$$(grep -m 1 "$(2)" $(CASES_BUILD)/$(1).log); then \
		echo "$(1): failed, as it should: $$line"; \
	else \
		tail -n 20 $(CASES_BUILD)/$(1).log; echo "$(1): failed for another reason, see $(CASES_BUILD)/$(1).log"; exit 1; \
	fi
endef

.PHONY: checks check-tools check-scan check-reset check-slvt check-clock check-cases-scripts

checks: check-scan check-reset check-reset-proof check-slvt check-clock

check-tools:
	@for tool in $(CHECK_TOOLS); do \
		command -v $$tool > /dev/null || { echo "checks: missing tool $$tool"; exit 1; }; \
	done
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "checks: missing the asap7 platform under FLOW_HOME"; exit 1; }

# Cell models from the kit's Liberty
$(CHECKS_BUILD)/models.sha256: scripts/cell_models.tcl flow/settings.tcl check-tools FORCE
	$(call check_stamp,)

$(CHECKS_BUILD)/cells.v: $(CHECKS_BUILD)/models.sha256
	@rm -f $@
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CHECK_MODELS=$@ timeout 300 yosys -q -c scripts/cell_models.tcl \
		> $(CHECKS_BUILD)/cells.log 2>&1 || { tail -n 20 $(CHECKS_BUILD)/cells.log; rm -f $@; exit 1; }

# Netlist and scan chains of the database
$(CHECK_DIR)/netlist.sha256: $(DB) scripts/write_netlist.tcl check-tools FORCE
	$(call check_stamp,)

$(CHECK_DIR)/stq.v: $(CHECK_DIR)/netlist.sha256
	@rm -f $@
	CHECK_DB=$(DB) CHECK_NETLIST=$@ CHECK_CHAINS=$(@D)/chains.txt $(CHECK_OPENROAD) scripts/write_netlist.tcl \
		> $(@D)/netlist.log 2>&1 || { tail -n 20 $(@D)/netlist.log; rm -f $@; exit 1; }
	@grep "^chain\|^scan flops" $(@D)/netlist.log

# Scan shift through every chain
$(CHECK_DIR)/scan.sha256: $(CHECK_DIR)/stq.v $(CHECKS_BUILD)/cells.v $(SCAN_SOURCES) FORCE
	$(call check_stamp,)

$(CHECK_DIR)/scan.log: $(CHECK_DIR)/scan.sha256
	$(call run_check,SCAN,timeout 600 iverilog -g2012 -s scan_shift_tb -o $(@D)/scan.vvp $(@D)/stq.v \
		$(CHECKS_BUILD)/cells.v $(SCAN_SOURCES) && timeout 1800 vvp -n $(@D)/scan.vvp +chains=$(@D)/chains.txt)

check-scan: $(CHECK_DIR)/scan.log
	@grep "^chain\|^SCAN" $<

# Four-state reset, on the RTL and on the netlist
$(CHECKS_BUILD)/rtl/reset.sha256: $(RESET_RTL) $(RESET_SOURCES) check-tools FORCE
	$(call check_stamp,)

$(CHECKS_BUILD)/rtl/reset.log: $(CHECKS_BUILD)/rtl/reset.sha256
	$(call run_check,RESET,timeout 300 iverilog -g2012 -s reset_tb -o $(@D)/reset.vvp $(RESET_RTL) $(RESET_SOURCES) \
		&& timeout 300 vvp -n $(@D)/reset.vvp)

$(CHECK_DIR)/reset.sha256: $(CHECK_DIR)/stq.v $(CHECKS_BUILD)/cells.v $(RESET_SOURCES) FORCE
	$(call check_stamp,)

$(CHECK_DIR)/reset.log: $(CHECK_DIR)/reset.sha256
	$(call run_check,RESET,timeout 600 iverilog -g2012 -s reset_tb -o $(@D)/reset.vvp $(@D)/stq.v \
		$(CHECKS_BUILD)/cells.v $(RESET_SOURCES) && timeout 900 vvp -n $(@D)/reset.vvp)

check-reset: $(CHECKS_BUILD)/rtl/reset.log $(CHECK_DIR)/reset.log
	@for log in $^; do echo "$$log: $$(grep '^RESET' $$log)"; done

# Reset proof on the synthesized netlist
# The four-state check above keeps an output unknown when a gate in its cone reads a signal and its inverse, as
# the one-hot recoding of u_csr.state did. This proof shows that the AXI handshake outputs after reset do not
# depend on the initial flop values, whatever the simulation makes of such a gate.
# It runs with its bad input, in checks but not in ci.
# FLOW_BUILD is set in flow.mk, which is read after this file, so the netlist path is spelled out.
SYNTH_NETLIST ?= $(BUILD)/flow/1_synth.v
PROOF_DIR := $(CHECKS_BUILD)/$(basename $(notdir $(SYNTH_NETLIST)))
PROOF_SOURCES := scripts/reset_proof.py scripts/reset_proof.sv scripts/icg_model.sv model/fakeregfile_32x46.sv
RESET_PROOF = PROOF_NETLIST=$(SYNTH_NETLIST) PROOF_CELLS=$(CHECKS_BUILD)/cells.v PROOF_DIR=$(1) \
	timeout 900 python3 scripts/reset_proof.py

.PHONY: check-reset-proof case-reset-proof-bvalid-toggle

$(PROOF_DIR)/reset_proof.sha256: $(SYNTH_NETLIST) $(CHECKS_BUILD)/cells.v $(PROOF_SOURCES) check-tools FORCE
	$(call check_stamp,)

$(PROOF_DIR)/reset_proof.log: $(PROOF_DIR)/reset_proof.sha256
	$(call run_check,RESET PROOF,$(call RESET_PROOF,$(@D)/reset_proof))

check-reset-proof: $(PROOF_DIR)/reset_proof.log case-reset-proof-bvalid-toggle
	@echo "$<: $$(grep '^RESET PROOF' $<)"

case-reset-proof-bvalid-toggle: check-tools $(CHECKS_BUILD)/cells.v
	$(call expect_failure,reset_proof_bvalid_toggle,^RESET PROOF FAIL: counterexample,PROOF_CASE=tests/cases/reset_proof_bvalid_toggle.py \
		$(call RESET_PROOF,$(CASES_BUILD)/reset_proof_bvalid_toggle))

# SLVT share
$(CHECK_DIR)/slvt.sha256: $(DB) scripts/slvt_share.tcl check-tools FORCE
	$(call check_stamp,limit $(SLVT_LIMIT_PCT))

$(CHECK_DIR)/slvt.log: $(CHECK_DIR)/slvt.sha256
	$(call run_check,SLVT,CHECK_DB=$(DB) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(CHECK_OPENROAD) scripts/slvt_share.tcl)

check-slvt: $(CHECK_DIR)/slvt.log
	@grep "^L \|^R \|^SL \|^SLVT" $<

# Clock skew and insertion delay at the slow and fast corners
$(CLOCK_DIR)/clock.sha256: $(CLOCK_DB) $(CLOCK_INPUTS) check-tools FORCE
	$(call check_stamp,skew $(SKEW_LIMIT_PS) insertion $(INSERTION_LIMIT_PS))

$(CLOCK_DIR)/clock_%.log: $(CLOCK_DIR)/clock.sha256
	$(call run_check,CLOCK,CHECK_DB=$(CLOCK_DB) CHECK_CORNER=$* CHECK_SPEF=$(CLOCK_DIR)/clock_$*.spef SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
		INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) $(CHECK_OPENROAD) scripts/clock_skew.tcl)

check-clock: $(CLOCK_DIR)/clock_SS.log $(CLOCK_DIR)/clock_FF.log
	@grep -h "^clk\|^aclk\|^CLOCK" $^

# Bad inputs, each applied to a copy of the database in memory
CASE_NETLIST = CHECK_DB=$(DB) CHECK_CASE=tests/cases/$(1).tcl CHECK_NETLIST=$(CASES_BUILD)/$(1)/stq.v \
	CHECK_CHAINS=$(CASES_BUILD)/$(1)/chains.txt $(CHECK_OPENROAD) scripts/write_netlist.tcl

.PHONY: case-scan-chain-cut case-scan-enable-open case-reset-valid-unreset case-slvt-everywhere case-clock-late-branch

check-cases-scripts: case-scan-chain-cut case-scan-enable-open case-reset-valid-unreset case-slvt-everywhere \
	case-clock-late-branch

case-scan-chain-cut: check-tools
	$(call expect_failure,scan_chain_cut,is broken after,$(call CASE_NETLIST,scan_chain_cut))

case-scan-enable-open: check-tools $(CHECKS_BUILD)/cells.v
	$(call expect_failure,scan_enable_open,SCAN FAIL,$(call CASE_NETLIST,scan_enable_open) \
		&& timeout 600 iverilog -g2012 -s scan_shift_tb -o $(CASES_BUILD)/scan_enable_open/scan.vvp \
		$(CASES_BUILD)/scan_enable_open/stq.v $(CHECKS_BUILD)/cells.v $(SCAN_SOURCES) \
		&& timeout 1800 vvp -n $(CASES_BUILD)/scan_enable_open/scan.vvp +chains=$(CASES_BUILD)/scan_enable_open/chains.txt)

# The case looks for the output that its bad input leaves unreset, so that a failure for another reason is not
# taken for a catch.
case-reset-valid-unreset: check-tools $(CHECKS_BUILD)/cells.v
	$(call expect_failure,reset_valid_unreset,control output dr_valid is x,$(call CASE_NETLIST,reset_valid_unreset) \
		&& timeout 600 iverilog -g2012 -s reset_tb -o $(CASES_BUILD)/reset_valid_unreset/reset.vvp \
		$(CASES_BUILD)/reset_valid_unreset/stq.v $(CHECKS_BUILD)/cells.v $(RESET_SOURCES) \
		&& timeout 900 vvp -n $(CASES_BUILD)/reset_valid_unreset/reset.vvp)

case-slvt-everywhere: check-tools
	$(call expect_failure,slvt_everywhere,^SLVT FAIL,CHECK_DB=$(DB) CHECK_CASE=tests/cases/slvt_everywhere.tcl \
		SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(CHECK_OPENROAD) scripts/slvt_share.tcl)

case-clock-late-branch: check-tools
	$(call expect_failure,clock_late_branch,^CLOCK FAIL,CHECK_DB=$(CLOCK_DB) CHECK_CASE=tests/cases/clock_late_branch.tcl \
		CHECK_CORNER=SS CHECK_SPEF=$(CASES_BUILD)/clock_late_branch.spef SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) \
		$(CHECK_OPENROAD) scripts/clock_skew.tcl)
