# Where release 2.1's power goes, how often the groups that release 2.2 gates load, and the
# group size from which a clock gate pays. Included from derivative/power/power.mk.

POWER_ANALYSIS_DIR := build/w22/analysis
W21_SIGNOFF_DIR := build/signoff/ozona_trg_w128_eco
POWER_BAD_CASES := tests/cases/power_bad

.PHONY: w21-power-breakdown power-breakdown-bad w21-load-share gate-break-even

# $(call power_breakdown,INSTANCES,CLOCKS[,NETLIST])
power_breakdown = $(PYTHON) checks/power_breakdown.py $(1) --clocks $(2) $(if $(3),--netlist $(3))

# Release 2.1's whole sign-off run must have written its power; this target never starts one.
w21-power-breakdown:
	for file in power/instances.tsv power/clocks.log layout/final.v; do \
		test -s $(W21_SIGNOFF_DIR)/$$file || { echo "no $(W21_SIGNOFF_DIR)/$$file: run release 2.1's sign-off first"; exit 1; }; \
	done
	mkdir -p $(POWER_ANALYSIS_DIR)
	$(call power_breakdown,$(W21_SIGNOFF_DIR)/power/instances.tsv,$(W21_SIGNOFF_DIR)/power/clocks.log,$(W21_SIGNOFF_DIR)/layout/final.v) \
		--output $(POWER_ANALYSIS_DIR)/w21-breakdown.txt
	cat $(POWER_ANALYSIS_DIR)/w21-breakdown.txt

# The same breakdown of release 2.2's whole sign-off run
W22_SIGNOFF_DIR ?= build/signoff/ozona_trg_w128_lp
.PHONY: w22-power-breakdown
w22-power-breakdown:
	for file in power/instances.tsv power/clocks.log layout/final.v; do \
		test -s $(W22_SIGNOFF_DIR)/$$file || { echo "no $(W22_SIGNOFF_DIR)/$$file: run release 2.2's sign-off first"; exit 1; }; \
	done
	mkdir -p $(POWER_ANALYSIS_DIR)
	$(call power_breakdown,$(W22_SIGNOFF_DIR)/power/instances.tsv,$(W22_SIGNOFF_DIR)/power/clocks.log,$(W22_SIGNOFF_DIR)/layout/final.v) \
		--output $(POWER_ANALYSIS_DIR)/w22-breakdown.txt
	cat $(POWER_ANALYSIS_DIR)/w22-breakdown.txt

# The base case passes, and each case made from it by one fault fails with its own message
power-breakdown-bad:
	mkdir -p $(POWER_ANALYSIS_DIR)/bad
	$(call power_breakdown,$(POWER_BAD_CASES)/base/instances.tsv,$(POWER_BAD_CASES)/clocks.log) > /dev/null
	set -e; for case in empty:'empty file' missing_column:'missing column leakage_w' \
			unparsed:'instances.tsv:8: unparsed line' sum_mismatch:'internal + switching + leakage: '; do \
		name=$${case%%:*}; message=$${case#*:}; \
		if $(call power_breakdown,$(POWER_BAD_CASES)/$$name/instances.tsv,$(POWER_BAD_CASES)/clocks.log) \
				> /dev/null 2> $(POWER_ANALYSIS_DIR)/bad/$$name.txt; then \
			echo "power-breakdown-bad: $$name passed"; exit 1; \
		fi; \
		grep -F "POWER BREAKDOWN FAIL: " $(POWER_ANALYSIS_DIR)/bad/$$name.txt | grep -F "$$message"; \
	done
	@echo "power-breakdown-bad: the breakdown failed on each bad case"

# Load shares on release 2.1's RTL under the workload test, by binds in checks/load_share.sv
W21_LOAD_SHARE_OUT := $(POWER_ANALYSIS_DIR)/load_share
W21_LOAD_SHARE_LINES := 15
w21-load-share: checks/load_share.sv
	$(MAKE) --no-print-directory w22-sim W22_SIM_RTL=$(CURDIR)/$(W21_TREE)/rtl W22_SIM_TEST=workload \
		W22_SIM_OUT=$(W21_LOAD_SHARE_OUT) W22_SIM_EXTRA=$(CURDIR)/checks/load_share.sv
	{ printf 'LOAD SHARE | %-28s | %5s | %9s | %12s | %11s | %8s | %12s | %s\n' group slots cycles 'out of reset' \
			'load cycles' share 'share a slot' scope; \
		grep '^LOAD SHARE | ' $(W21_LOAD_SHARE_OUT)/sim.log; } > $(POWER_ANALYSIS_DIR)/w21-load-share.txt
	test $$(grep -c '^LOAD SHARE | ' $(W21_LOAD_SHARE_OUT)/sim.log) -eq $(W21_LOAD_SHARE_LINES) || \
		{ echo "w21-load-share: expected $(W21_LOAD_SHARE_LINES) counters in $(W21_LOAD_SHARE_OUT)/sim.log"; exit 1; }
	cut -c14- $(POWER_ANALYSIS_DIR)/w21-load-share.txt

# Break-even from the typical Liberty; a cell that is in no Liberty file must fail it
gate-break-even:
	mkdir -p $(POWER_ANALYSIS_DIR)
	$(PYTHON) checks/gate_break_even.py > $(POWER_ANALYSIS_DIR)/gate-break-even.txt
	! $(PYTHON) checks/gate_break_even.py --flops SDFHx1_ASAP7_75t_R NOSUCHFLOPx1_ASAP7_75t_R \
		> /dev/null 2> $(POWER_ANALYSIS_DIR)/gate-break-even-bad.txt
	grep -F 'GATE BREAK-EVEN FAIL: cell NOSUCHFLOPx1_ASAP7_75t_R is in no TT Liberty file' \
		$(POWER_ANALYSIS_DIR)/gate-break-even-bad.txt
	cat $(POWER_ANALYSIS_DIR)/gate-break-even.txt
