# Release 2.5: release 2.4 with the lane merge's packet end repaired, laid out anew in release
# 2.0's die, pins and macro places by release 2.4's flow. Included by the top Makefile after
# derivative/repair2/repair2.mk.
#
# Every w25-NAME target below the own rules is release 2.2's w22-NAME, run in a make of its own
# on the copy in build/w25, whose RTL is release 2.1's with the four later patches applied and
# whose sign-off configuration is release 2.5's. The unit benches of the repair stand in
# derivative/repair3/unit, and release 2.5's sync_loss case in tests/cases/w25.
#
# The lane merge of release 2.5 gives merge_lost in the cycle of the packet's last words, and a
# start with merge_lost frames a packet of one cycle. The unit testbenches that check the
# merge's framing cycle by cycle take that framing with +lost_with_last_word, which every unit
# testbench run of release 2.5 gets.

W25_DIR := build/w25
W25_TREE := $(W25_DIR)/tree
W25_CONFIG := signoff/ozona_trg_w128_fix3.toml
W25_PATCH := $(W24_PATCH) derivative/repair3/rtl.patch
W25_STAGES := $(W24_STAGES)
W25_SETTINGS := $(W24_SETTINGS)
W25_UNIT_PLUSARGS := +lost_with_last_word
# Release 2.4's mutants, each replaced by the one of the same name in tests/cases/mutants_w25
# where the repair changed the lines it mutates
W25_MUTANTS_OWN := $(wildcard tests/cases/mutants_w25/*.patch)
W25_MUTANTS := $(sort $(filter-out $(addprefix %/,$(notdir $(W25_MUTANTS_OWN))),$(W24_MUTANTS)) $(W25_MUTANTS_OWN))
w25_make = $(MAKE) --no-print-directory W22_DIR=$(W25_DIR) W22_PATCH="$(W25_PATCH)" W22_CONFIG=$(W25_CONFIG) \
	W22_RELEASE=2.5 W22_ROW=w25 W22_UNIT_MISSES=derivative/repair/unit_misses.txt W22_MUTANTS="$(W25_MUTANTS)" \
	W22_STAGES="$(W25_STAGES)" W22_SETTINGS="$(W25_SETTINGS)" W22_UNIT_PLUSARGS=$(W25_UNIT_PLUSARGS) \
	W22_MUTANT_BENCHES=derivative/repair3/unit

# Only the top make takes these rules; the makes of the release copies read this file too.
ifeq ($(W22_DIR),build/w22)

.PHONY: w25 w25-repair-benches w25-repair-benches-before w25-earlier-repair-benches

w25: w25-signoff

W25_REPAIR_OUT ?= $(W25_DIR)/repair_benches

# The unit benches of the repair: each passes on release 2.5's RTL and fails on release
# 2.4's with a FAIL line of its own.
w25-repair-benches: unit-lists
	$(MAKE) --no-print-directory $(W25_TREE)/ready
	$(call repair_run,$(W25_TREE)/rtl,$(W25_REPAIR_OUT)/after,pass,derivative/repair3/unit)

w25-repair-benches-before: unit-lists
	$(MAKE) --no-print-directory $(W24_TREE)/ready
	$(call repair_run,$(W24_TREE)/rtl,$(W25_REPAIR_OUT)/before,fail,derivative/repair3/unit)

# Releases 2.3's and 2.4's repair benches on release 2.5's RTL, with its framing
w25-earlier-repair-benches: unit-lists
	$(MAKE) --no-print-directory $(W25_TREE)/ready
	$(call repair_run,$(W25_TREE)/rtl,$(W25_REPAIR_OUT)/earlier_w23,pass,derivative/repair/unit,$(W25_UNIT_PLUSARGS))
	$(call repair_run,$(W25_TREE)/rtl,$(W25_REPAIR_OUT)/earlier_w24,pass,derivative/repair2/unit,$(W25_UNIT_PLUSARGS))

$(W25_TREE)/ready: $(W22_TREE)/ready flow_always
	$(w25_make) $@

.PHONY: w25-cases w25-cases-check w25-failing-case

# Release 2.5's cases, written by derivative/repair3/cases.py with release 2.1's generator and
# model in release 2.1's copy. The bench reads them with +cases=tests/cases/w25.
W25_CASES := tests/cases/w25
W25_CASES_BUILD := $(W25_DIR)/cases
w25_generate = rm -rf $(W25_CASES_BUILD) && mkdir -p $(W25_DIR) && cd $(W21_TREE) && \
	$(PYTHON) $(CURDIR)/derivative/repair3/cases.py --out $(CURDIR)/$(W25_CASES_BUILD) \
	> $(CURDIR)/$(W25_DIR)/cases.log || { tail -5 $(CURDIR)/$(W25_DIR)/cases.log; exit 1; }

w25-cases: $(W21_TREE)/ready
	$(w25_generate)
	mkdir -p $(W25_CASES)
	for folder in $(W25_CASES_BUILD)/*/; do \
		name=$$(basename $$folder); rm -rf $(W25_CASES)/$$name; cp -r $$folder $(W25_CASES)/$$name || exit 1; \
	done
	cat $(W25_DIR)/cases.log

w25-cases-check: $(W21_TREE)/ready
	$(w25_generate)
	for folder in $(W25_CASES)/*/; do \
		test -d $(W25_CASES_BUILD)/$$(basename $$folder) || { echo "$$folder: not a case of the generator"; exit 1; }; \
	done
	for folder in $(W25_CASES_BUILD)/*/; do \
		diff -rq $$folder $(W25_CASES)/$$(basename $$folder) || exit 1; \
	done
	@echo "release 2.5's cases are the generator's"

# The failing case: release 2.4's RTL under the sync_loss run of tests/cases/w25 must fail, with
# the lane merge's window queue assertion and FAIL lines on records alone, and release 2.5's
# must pass it
W25_BEFORE_DIR := $(W25_DIR)/before
W25_AFTER_DIR := $(W25_DIR)/after
# the message of the lane merge's window_queue_room assertion
W25_QUEUE_FULL := lane merge leaves a window out
# $(call w25_sync_loss,FILE_LIST,LOG)
w25_sync_loss = $(call simulate,$(1),ozona_tb,1) +test=sync_loss +cases=$(W25_CASES) +keep_going \
	+period_ns=$(W128_PERIOD_NS) > $(2) 2>&1

w25-failing-case: unit-lists
	$(MAKE) --no-print-directory $(W24_TREE)/ready $(W25_TREE)/ready
	rm -rf $(W25_BEFORE_DIR) $(W25_AFTER_DIR)
	mkdir -p $(W25_BEFORE_DIR) $(W25_AFTER_DIR)
	$(call w21_files,$(W24_TREE)/rtl,$(W25_BEFORE_DIR)/files.f)
	$(call w25_sync_loss,$(W25_BEFORE_DIR)/files.f,$(W25_BEFORE_DIR)/sim.log) || true
	grep -E '^FAIL |failed checks|^$(SIM_ERROR_PREFIX)' $(W25_BEFORE_DIR)/sim.log | sed -n '1,20p'
	grep -qx 'BENCH FAIL' $(W25_BEFORE_DIR)/sim.log
	grep -q '^$(SIM_ERROR_PREFIX).*$(W25_QUEUE_FULL)' $(W25_BEFORE_DIR)/sim.log
	! grep '^$(SIM_ERROR_PREFIX)' $(W25_BEFORE_DIR)/sim.log | grep -v '$(W25_QUEUE_FULL)'
	! grep -E '^FAIL ' $(W25_BEFORE_DIR)/sim.log | grep -v -E ': record [0-9]+: '
	$(call w21_files,$(W25_TREE)/rtl,$(W25_AFTER_DIR)/files.f)
	$(call w25_sync_loss,$(W25_AFTER_DIR)/files.f,$(W25_AFTER_DIR)/sim.log)
	grep -qx 'BENCH PASS' $(W25_AFTER_DIR)/sim.log
	! grep -q -E '^FAIL |^$(SIM_ERROR_PREFIX)' $(W25_AFTER_DIR)/sim.log
	@echo "the sync_loss run of $(W25_CASES) fails on release 2.4's RTL and passes on release 2.5's"

w25-%: $(W22_TREE)/ready
	$(w25_make) w22-$*

endif
