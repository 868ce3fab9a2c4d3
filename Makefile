# OZONA-TRG: one make command rebuilds every result from the committed files
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := test

SIGNOFF_CONFIG := signoff/ozona_trg.toml
PYTHON ?= python3
# CI judges the constraints on the design it placed, after global placement and stitching
EARLY_STAGE ?= 8_stitch

include flow/flow.mk
include flow/views.mk
include checks/checks.mk
include tb/bench.mk

.PHONY: test model-test cases cases-check bench-check signoff

# Reference model and generated test cases
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

cases:
	$(PYTHON) tests/cases/generate.py

cases-check:
	$(PYTHON) tests/cases/generate.py --check

# Testbench on the RTL, its coverage and mutants, by the sign-off command
bench-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# What CI runs on every landing
test: model-test cases-check bench-check bench-unit-mutants four-state four-state-bad checks-test clock-tree-bad ci-place floorplan-check-bad crossings-bad early equiv

# Full sign-off from a clean checkout: every layout stage to GDS and the views, the
# project's own checks on the final design, then the sign-off command
signoff: final gds views abstract-check abstract-check-bad picture pin-table crossings clock-tree clock-tree-cap-bad
	$(MAKE) scan-check SCAN_NETLIST=$(FLOW_DIR)/final.v
	$(MAKE) four-state
	signoff run $(SIGNOFF_CONFIG)

# Scan shift and four-state reset simulations
SCAN_DIR := build/scan
SCAN_NETLIST ?= build/flow/final.v
SIM_TIMEOUT := 1800
SCAN_BAD_CHAIN := 5
SCAN_BAD_FLOP := 100
# Failing input of the four-state run: the clock divider from before it was loaded
# during reset, whose clk_qtr stays unknown
FOUR_STATE_BAD_CLOCKS := f5becbc^:rtl/ozona_clocks.sv

.PHONY: scan-check scan-check-bad four-state four-state-bad

# $(1) netlist, $(2) folder
define scan_shift_run
	$(PYTHON) checks/scan_shift.py prepare --netlist $(1) --out $(2) > $(2)/trace.txt || { cat $(2)/trace.txt; exit 1; }
	timeout $(SIM_TIMEOUT) $(call simulate_cells,$(2)/files.f,scan_shift,1) +stimulus=$(2)/stimulus.mem \
		> $(2)/sim.log 2>&1 || { tail -30 $(2)/sim.log; exit 1; }
endef

scan-check: $(SCAN_NETLIST)
	rm -rf $(SCAN_DIR)/shift
	mkdir -p $(SCAN_DIR)/shift
	$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_DIR)/shift)
	$(PYTHON) checks/scan_shift.py judge --out $(SCAN_DIR)/shift --log $(SCAN_DIR)/shift/sim.log \
		| tee $(SCAN_DIR)/shift/report.txt

# The check must fail on a cut link and on a flop that leaves shift mode
scan-check-bad: $(SCAN_NETLIST)
	for fault in cut functional; do \
		rm -rf $(SCAN_DIR)/shift_$$fault && mkdir -p $(SCAN_DIR)/shift_$$fault || exit 1; \
		$(PYTHON) checks/scan_shift.py break --fault $$fault --netlist $(SCAN_NETLIST) \
			--out $(SCAN_DIR)/shift_$$fault/netlist.v --chain $(SCAN_BAD_CHAIN) --position $(SCAN_BAD_FLOP) || exit 1; \
	done
	$(call scan_shift_run,$(SCAN_DIR)/shift_cut/netlist.v,$(SCAN_DIR)/shift_cut)
	$(call scan_shift_run,$(SCAN_DIR)/shift_functional/netlist.v,$(SCAN_DIR)/shift_functional)
	for fault in cut functional; do \
		! $(PYTHON) checks/scan_shift.py judge --out $(SCAN_DIR)/shift_$$fault --log $(SCAN_DIR)/shift_$$fault/sim.log \
			> $(SCAN_DIR)/shift_$$fault/report.txt || exit 1; \
		grep '^FAIL chain $(SCAN_BAD_CHAIN): ' $(SCAN_DIR)/shift_$$fault/report.txt || exit 1; \
	done
	@echo "scan-check-bad: the scan shift check failed on both faulty netlists"

four-state:
	rm -rf $(SCAN_DIR)/reset
	mkdir -p $(SCAN_DIR)/reset
	$(PYTHON) checks/four_state_reset.py prepare --out $(SCAN_DIR)/reset
	timeout $(SIM_TIMEOUT) $(call simulate_cells,$(SCAN_DIR)/reset/files.f,ozona_tb,1) +test=reset_acq \
		> $(SCAN_DIR)/reset/sim.log 2>&1 || { tail -30 $(SCAN_DIR)/reset/sim.log; exit 1; }
	$(PYTHON) checks/four_state_reset.py judge --log $(SCAN_DIR)/reset/sim.log

four-state-bad:
	rm -rf $(SCAN_DIR)/reset_bad
	mkdir -p $(SCAN_DIR)/reset_bad
	git show $(FOUR_STATE_BAD_CLOCKS) > $(SCAN_DIR)/reset_bad/ozona_clocks.sv
	$(PYTHON) checks/four_state_reset.py prepare --out $(SCAN_DIR)/reset_bad \
		--swap rtl/ozona_clocks.sv=$(SCAN_DIR)/reset_bad/ozona_clocks.sv
	timeout $(SIM_TIMEOUT) $(call simulate_cells,$(SCAN_DIR)/reset_bad/files.f,ozona_tb,1) +test=reset_acq \
		> $(SCAN_DIR)/reset_bad/sim.log 2>&1 || { tail -30 $(SCAN_DIR)/reset_bad/sim.log; exit 1; }
	! $(PYTHON) checks/four_state_reset.py judge --log $(SCAN_DIR)/reset_bad/sim.log > $(SCAN_DIR)/reset_bad/report.txt
	cat $(SCAN_DIR)/reset_bad/report.txt
	grep -q "last line is 'BENCH FAIL'" $(SCAN_DIR)/reset_bad/report.txt
