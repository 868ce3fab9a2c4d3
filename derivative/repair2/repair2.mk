# Release 2.4: release 2.3 with four more RTL defects repaired, laid out anew in release
# 2.0's die, pins and macro places by release 2.2's flow with release 2.3's ECO stage.
# Included by the top Makefile after derivative/repair/repair.mk.
#
# Every w24-NAME target below the own rules is release 2.2's w22-NAME, run in a make of its own
# on the copy in build/w24, whose RTL is release 2.1's with the three later patches applied and
# whose sign-off configuration is release 2.4's. The unit benches of the repairs stand in
# derivative/repair2/unit, and release 2.4's skew case in tests/cases/w24.

W24_DIR := build/w24
W24_TREE := $(W24_DIR)/tree
W24_CONFIG := signoff/ozona_trg_w128_fix2.toml
W24_PATCH := $(W23_PATCH) derivative/repair2/rtl.patch
W24_STAGES := $(W23_STAGES)
W24_SETTINGS := $(W22_SETTINGS) derivative/repair2/settings.tcl
# Release 2.3's mutants, each replaced by the one of the same name in tests/cases/mutants_w24
# where the repairs changed the lines it mutates
W24_MUTANTS_OWN := $(wildcard tests/cases/mutants_w24/*.patch)
W24_MUTANTS := $(sort $(filter-out $(addprefix %/,$(notdir $(W24_MUTANTS_OWN))),$(W23_MUTANTS)) $(W24_MUTANTS_OWN))
w24_make = $(MAKE) --no-print-directory W22_DIR=$(W24_DIR) W22_PATCH="$(W24_PATCH)" W22_CONFIG=$(W24_CONFIG) \
	W22_RELEASE=2.4 W22_ROW=w24 W22_UNIT_MISSES=derivative/repair/unit_misses.txt W22_MUTANTS="$(W24_MUTANTS)" \
	W22_STAGES="$(W24_STAGES)" W22_SETTINGS="$(W24_SETTINGS)"

# Only the top make takes these rules; the makes of the release copies read this file too.
ifeq ($(W22_DIR),build/w22)

.PHONY: w24 w24-repair-benches w24-repair-benches-before

w24: w24-signoff

W24_REPAIR_OUT ?= $(W24_DIR)/repair_benches

# The unit benches of the repairs: each passes on release 2.4's RTL and fails on release
# 2.3's with a FAIL line of its own.
w24-repair-benches: unit-lists
	$(MAKE) --no-print-directory $(W24_TREE)/ready
	$(call repair_run,$(W24_TREE)/rtl,$(W24_REPAIR_OUT)/after,pass,derivative/repair2/unit)

w24-repair-benches-before: unit-lists
	$(MAKE) --no-print-directory $(W23_TREE)/ready
	$(call repair_run,$(W23_TREE)/rtl,$(W24_REPAIR_OUT)/before,fail,derivative/repair2/unit)

$(W24_TREE)/ready: $(W22_TREE)/ready flow_always
	$(w24_make) $@

.PHONY: w24-cases w24-cases-check w24-failing-case

# Release 2.4's cases, written by derivative/repair2/cases.py with release 2.1's generator and
# model in release 2.1's copy. The bench reads them with +cases=tests/cases/w24.
W24_CASES := tests/cases/w24
W24_CASES_BUILD := $(W24_DIR)/cases
w24_generate = rm -rf $(W24_CASES_BUILD) && mkdir -p $(W24_DIR) && cd $(W21_TREE) && \
	$(PYTHON) $(CURDIR)/derivative/repair2/cases.py --out $(CURDIR)/$(W24_CASES_BUILD) \
	> $(CURDIR)/$(W24_DIR)/cases.log || { tail -5 $(CURDIR)/$(W24_DIR)/cases.log; exit 1; }

w24-cases: $(W21_TREE)/ready
	$(w24_generate)
	mkdir -p $(W24_CASES)
	for folder in $(W24_CASES_BUILD)/*/; do \
		name=$$(basename $$folder); rm -rf $(W24_CASES)/$$name; cp -r $$folder $(W24_CASES)/$$name || exit 1; \
	done
	cat $(W24_DIR)/cases.log

w24-cases-check: $(W21_TREE)/ready
	cd $(W21_TREE) && $(PYTHON) -m pytest -q model/test_model.py
	$(w24_generate)
	for folder in $(W24_CASES)/*/; do \
		test -d $(W24_CASES_BUILD)/$$(basename $$folder) || { echo "$$folder: not a case of the generator"; exit 1; }; \
	done
	for folder in $(W24_CASES_BUILD)/*/; do \
		diff -rq $$folder $(W24_CASES)/$$(basename $$folder) || exit 1; \
	done
	@echo "release 2.4's cases are the generator's"

# The failing case: release 2.3's RTL under the skew run of tests/cases/w24 must fail, first
# on a read of PACKETS after a lock and then only on those reads and on records, and release
# 2.4's must pass it
W24_BEFORE_DIR := $(W24_DIR)/before
W24_AFTER_DIR := $(W24_DIR)/after
# $(call w24_skew,FILE_LIST,LOG)
w24_skew = $(call simulate,$(1),ozona_tb,1) +test=skew +cases=$(W24_CASES) +keep_going \
	+period_ns=$(W128_PERIOD_NS) > $(2) 2>&1

w24-failing-case: unit-lists
	$(MAKE) --no-print-directory $(W23_TREE)/ready $(W24_TREE)/ready
	rm -rf $(W24_BEFORE_DIR) $(W24_AFTER_DIR)
	mkdir -p $(W24_BEFORE_DIR) $(W24_AFTER_DIR)
	$(call w21_files,$(W23_TREE)/rtl,$(W24_BEFORE_DIR)/files.f)
	$(call w24_skew,$(W24_BEFORE_DIR)/files.f,$(W24_BEFORE_DIR)/sim.log) || true
	grep -E '^FAIL |failed checks' $(W24_BEFORE_DIR)/sim.log | head -20
	grep -qx 'BENCH FAIL' $(W24_BEFORE_DIR)/sim.log
	! grep -q '^$(SIM_ERROR_PREFIX)' $(W24_BEFORE_DIR)/sim.log
	grep -m1 '^FAIL ' $(W24_BEFORE_DIR)/sim.log | grep -q 'AHB read 003c '
	! grep -E '^FAIL ' $(W24_BEFORE_DIR)/sim.log | grep -v -E 'AHB read 003c |: record [0-9]+: '
	$(call w21_files,$(W24_TREE)/rtl,$(W24_AFTER_DIR)/files.f)
	$(call w24_skew,$(W24_AFTER_DIR)/files.f,$(W24_AFTER_DIR)/sim.log)
	grep -qx 'BENCH PASS' $(W24_AFTER_DIR)/sim.log
	! grep -q -E '^FAIL |^$(SIM_ERROR_PREFIX)' $(W24_AFTER_DIR)/sim.log
	@echo "the skew run of $(W24_CASES) fails on release 2.3's RTL and passes on release 2.4's"

w24-%: $(W22_TREE)/ready
	$(w24_make) w22-$*

endif
