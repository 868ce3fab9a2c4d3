# OZONA-TRG: one make command rebuilds every result from the committed files
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := test

SIGNOFF_CONFIG := signoff/ozona_trg.toml
# Further flags of the whole sign-off run, such as --record or --release
SIGNOFF_FLAGS ?=
PYTHON ?= python3
# CI judges the constraints on the design it placed, after global placement and stitching
EARLY_STAGE ?= 8_stitch

include flow/flow.mk
include flow/views.mk
include checks/checks.mk
include checks/spares.mk
include tb/bench.mk
include eco/eco.mk
include grade/grade.mk
include derivative/derivative.mk
include derivative/eco/eco.mk
include derivative/power/power.mk
include derivative/repair/repair.mk
include derivative/repair2/repair2.mk
include derivative/repair3/repair3.mk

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

# What CI runs on every landing: release 1.0, release 1.1's patched copy, the 1.25 GHz
# grade's bench, the 256x128 derivative's bench and placement, release 2.1's cases, unit
# benches, failing case and bench, release 2.2's bench, unit benches, test-mode benches,
# placement and early run, release 2.3's repair benches on its RTL and on release 2.2's,
# release 2.4's repair benches on its RTL and on release 2.3's, its cases and failing case,
# and release 2.5's repair benches on its RTL and on release 2.4's, the earlier releases'
# repair benches on its RTL, its cases, failing case, bench, unit benches, test-mode
# benches, placement and early run. The grade's placement, early run and equivalence proof,
# the derivative's early run and equivalence proof, and then the bench, unit benches,
# test-mode benches and early runs of releases 2.3 and 2.4 left CI to keep it near 20
# minutes. make signoff runs all of them but those two early runs, which the whole sign-off
# of the same layouts covers.
test: model-test cases-check bench-check bench-unit-mutants four-state four-state-bad checks-test clock-tree-bad ci-place floorplan-check-bad crossings-bad early equiv eco-cases-check eco-bench eco-unit-benches eco-unit-benches-release eco-unit-benches-bad eco-failing-case grade-bench spare-check-bad spare-check-patch-bad w128-bench w128-ci-place w21-cases-check w21-unit-benches w21-failing-case w21-bench w22-bench w22-unit-benches w22-gate-benches w22-early w23-repair-benches w23-repair-benches-before w24-repair-benches w24-repair-benches-before w24-cases-check w24-failing-case w25-repair-benches w25-repair-benches-before w25-earlier-repair-benches w25-cases-check w25-failing-case w25-bench w25-unit-benches w25-gate-benches w25-early

# Full sign-off from a clean checkout: release 1.0 through every layout stage to GDS and
# the views, the project's own checks on its final design and the sign-off command; then
# the 1.25 GHz grade of release 1.2, laid out anew, with its own checks, views and
# sign-off; then the 256x128 derivative of release 2.0 in the same way; then release 2.2's
# clock gates, laid out anew, with its mutants, equivalence proof, checks, views and
# sign-off; then the repairs of releases 2.3, 2.4 and 2.5 in the same way, with the unit
# and test-mode benches that CI no longer runs. The ECO layouts of
# releases 1.1 and 2.1 (eco/ and derivative/eco/) are no longer built here, and their RTL
# and bench patches still feed the later releases.
signoff: final gds views latency-table abstract-check abstract-check-bad picture pin-table crossings clock-tree clock-tree-cap-bad
	$(MAKE) scan-check SCAN_NETLIST=$(FLOW_DIR)/final.v
	$(MAKE) scan-table
	$(MAKE) four-state
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) worst-paths
	$(MAKE) grade-early grade-equiv grade-signoff
	$(MAKE) w128-early w128-equiv w128-signoff
	$(MAKE) w22-mutants w22-equiv w22-signoff
	$(MAKE) w23-repair-benches w23-repair-benches-before w23-unit-benches w23-gate-benches
	$(MAKE) w23-mutants w23-equiv w23-signoff
	$(MAKE) w24-repair-benches w24-repair-benches-before w24-unit-benches w24-gate-benches
	$(MAKE) w24-mutants w24-equiv w24-signoff
	$(MAKE) w25-repair-benches w25-repair-benches-before w25-earlier-repair-benches w25-mutants w25-equiv w25-signoff

# Scan shift and four-state reset simulations
SCAN_DIR := build/scan
SCAN_NETLIST ?= build/flow/final.v
SIM_TIMEOUT := 1800
SCAN_BAD_CHAIN := 5
SCAN_BAD_FLOP := 100
# Clock period of the four-state run, where it is not the bench's own
FOUR_STATE_PERIOD ?=
# Failing input of the four-state run: the clock divider from before it was loaded
# during reset, whose clk_qtr stays unknown
FOUR_STATE_BAD_CLOCKS := f5becbc^:rtl/ozona_clocks.sv

.PHONY: scan-check scan-check-bad scan-table four-state four-state-bad

# $(1) netlist, $(2) folder
define scan_shift_run
	$(PYTHON) checks/scan_shift.py prepare --netlist $(1) --out $(2) --record-macro $(RECORD_MACRO) $(if $(SPARE_PATCH),--patch $(SPARE_PATCH)) > $(2)/trace.txt || { cat $(2)/trace.txt; exit 1; }
	timeout $(SIM_TIMEOUT) $(call simulate_cells,$(2)/files.f,scan_shift,1) +stimulus=$(2)/stimulus.mem \
		> $(2)/sim.log 2>&1 || { tail -30 $(2)/sim.log; exit 1; }
endef

scan-check: $(SCAN_NETLIST)
	rm -rf $(SCAN_DIR)/shift
	mkdir -p $(SCAN_DIR)/shift
	$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_DIR)/shift)
	$(PYTHON) checks/scan_shift.py judge --out $(SCAN_DIR)/shift --log $(SCAN_DIR)/shift/sim.log \
		| tee $(SCAN_DIR)/shift/report.txt

# Chain table of the integration notes, from the scan check's report on the final netlist
scan-table: $(SCAN_DIR)/shift/report.txt
	{ echo ".. Generated by make scan-table from the scan shift check of the final netlist."; echo; \
	  echo "===== ====== ========================"; echo "Chain Flops  At scan_out"; \
	  echo "===== ====== ========================"; \
	  sed -nE 's/^chain +([0-9]+): +([0-9]+) flops, .*, (true|inverted) at scan_out$$/\1 \2 \3/p' $< \
	    | awk '{ printf "%-5s %-6s %s\n", $$1, $$2, $$3 }'; \
	  echo "===== ====== ========================"; } > doc/scan.inc.rst
	test $$(grep -cE '^[0-9]+ ' doc/scan.inc.rst) = 16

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
	$(PYTHON) checks/four_state_reset.py prepare --out $(SCAN_DIR)/reset --record-macro $(RECORD_MACRO)
	timeout $(SIM_TIMEOUT) $(call simulate_cells,$(SCAN_DIR)/reset/files.f,ozona_tb,1) +test=reset_acq \
		$(if $(FOUR_STATE_PERIOD),+period_ns=$(FOUR_STATE_PERIOD)) > $(SCAN_DIR)/reset/sim.log 2>&1 || { tail -30 $(SCAN_DIR)/reset/sim.log; exit 1; }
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
