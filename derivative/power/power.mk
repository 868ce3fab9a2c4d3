# Release 2.2: release 2.1's function at lower power, with clock gates on the register
# groups that seldom load and on the decode-table SRAMs, laid out anew in release 2.0's die,
# pins and macro places at 1.25 GHz. Included by the top Makefile after derivative/eco/eco.mk.
#
# The copy of the project lives in W22_TREE. Its RTL is release 2.1's with
# derivative/power/rtl.patch applied, its testbench, model and cases are release 2.1's,
# unchanged, and its settings are release 2.0's with derivative/power/settings.tcl
# appended. Its clock-tree stage is derivative/power/cts.tcl, which hangs the gated SRAM
# clocks on the tree, and its repair stage derivative/power/repair.tcl, which recovers
# power behind the timing repair; every other stage is the release flow's.

W22_DIR := build/w22
W22_TREE := $(W22_DIR)/tree
W22_FLOW := $(W22_TREE)/build/flow
W22_CONFIG := signoff/ozona_trg_w128_lp.toml
W22_PATCH := derivative/power/rtl.patch
# Release number of the copies in doc/, and the key of the abstract's row in signoff/pending
W22_RELEASE := 2.2
W22_ROW := w22
# Unit testbench checks that must fail on this copy's RTL
W22_UNIT_MISSES := eco/unit_misses.txt
# Plusargs of every unit testbench run on this copy, and further unit testbench folders that the
# mutants must not all pass
W22_UNIT_PLUSARGS :=
W22_MUTANT_BENCHES :=
W22_SETTINGS := $(W128_SETTINGS) derivative/power/settings.tcl
# Stages of the copy's own, each in place of the release flow's stage of the same name
W22_STAGES := derivative/power/cts.tcl derivative/power/repair.tcl
W22_LINKS := Makefile design.json designs checks tools macros signoff eco grade derivative
include derivative/power/analysis.mk
include derivative/power/unit.mk
include derivative/power/flow.mk

w22_make = $(MAKE) -C $(W22_TREE) --no-print-directory RECORD_MACRO=$(W128_RECORD_MACRO)

.PHONY: w22-tree w22-bench w22-unit-benches w22-sim

# Patched copy
$(W22_DIR)/tree.stamp: $(W21_TREE)/ready $(W22_PATCH) $(W22_SETTINGS) $(W22_STAGES) derivative/power/power.mk \
		$(wildcard flow/*) flow_always
	$(call flow_stamp,$@,$(W21_DIR)/tree.stamp $(W22_PATCH) $(W22_SETTINGS) $(W22_STAGES) \
		derivative/power/power.mk $(sort $(wildcard flow/*)))

$(W22_TREE)/ready: $(W22_DIR)/tree.stamp
	rm -rf $(W22_TREE)/rtl $(W22_TREE)/tb $(W22_TREE)/model $(W22_TREE)/tests $(W22_TREE)/constraints \
		$(W22_TREE)/flow $@
	mkdir -p $(W22_TREE)/constraints $(W22_TREE)/flow $(W22_TREE)/doc $(W22_FLOW)
	cp -r $(W21_TREE)/rtl $(W22_TREE)/rtl
	for patch_file in $(W22_PATCH); do patch -s -p1 -d $(W22_TREE) < $$patch_file || exit 1; done
	for name in tb model tests; do ln -sfn $(CURDIR)/$(W21_TREE)/$$name $(W22_TREE)/$$name || exit 1; done
	for name in $(W22_LINKS); do ln -sfn $(CURDIR)/$$name $(W22_TREE)/$$name || exit 1; done
	ln -s $(CURDIR)/constraints/w128/func.sdc $(W22_TREE)/constraints/func.sdc
	ln -s $(CURDIR)/constraints/w128/shift.sdc $(W22_TREE)/constraints/shift.sdc
	for file in flow/*; do \
		[ $$file != flow/settings.tcl ] || continue; \
		target=$(CURDIR)/$$file; \
		for stage in $(W22_STAGES); do \
			if [ $$(basename $$stage) = $$(basename $$file) ]; then target=$(CURDIR)/$$stage; fi; \
		done; \
		ln -s $$target $(W22_TREE)/$$file || exit 1; \
	done
	cat $(W22_SETTINGS) > $(W22_TREE)/flow/settings.tcl
	touch $@

w22-tree: $(W22_TREE)/ready

# Release 2.1's bench on release 2.2's RTL at the grade's period, by the sign-off command
w22-bench: $(W22_TREE)/ready
	signoff run $(W22_CONFIG) --only lock,design,bench --out build/signoff/$(W22_ROW)_bench

# Every unit testbench of release 2.1 on the copy, or on another tree with rtl/ and tb/unit/
W22_UNIT_TREE ?= $(W22_TREE)
W22_UNIT_DIR ?= $(W22_DIR)/unit
w22-unit-benches: $(W22_TREE)/ready unit-lists
	rm -rf $(W22_UNIT_DIR)
	$(call eco_unit_run,$(W22_UNIT_TREE),$(W22_UNIT_MISSES),$(W22_UNIT_DIR),$(W22_UNIT_PLUSARGS)) --also $(W21_UNIT_RUNS)

# One run of the top testbench on an RTL folder, with the cell and memory models:
# make w22-sim W22_SIM_RTL=FOLDER W22_SIM_TEST=NAME W22_SIM_OUT=FOLDER [W22_SIM_EXTRA=FILES]
W22_SIM_RTL ?= $(W22_TREE)/rtl
W22_SIM_TEST ?= workload
W22_SIM_OUT ?= $(W22_DIR)/sim/$(W22_SIM_TEST)
W22_SIM_EXTRA ?=
w22-sim: $(W21_TREE)/ready unit-lists
	rm -rf $(W22_SIM_OUT)
	mkdir -p $(W22_SIM_OUT)
	$(call w21_files,$(W22_SIM_RTL),$(W22_SIM_OUT)/files.f)
	for extra in $(W22_SIM_EXTRA); do echo $$extra >> $(W22_SIM_OUT)/files.f; done
	$(call simulate,$(W22_SIM_OUT)/files.f,ozona_tb,1) +test=$(W22_SIM_TEST) +period_ns=$(W128_PERIOD_NS) \
		> $(W22_SIM_OUT)/sim.log 2>&1 || { tail -20 $(W22_SIM_OUT)/sim.log; exit 1; }
	grep -qx 'BENCH PASS' $(W22_SIM_OUT)/sim.log
	! grep -m5 '^$(SIM_ERROR_PREFIX)' $(W22_SIM_OUT)/sim.log
	@echo "$(W22_SIM_TEST) passes on $(W22_SIM_RTL)"

.PHONY: w22-synth w22-place w22-ci-place w22-early w22-equiv w22-cts w22-route w22-final

# Synthesis and the layout stages, by the release flow in the tree
w22-synth: $(W22_TREE)/ready
	$(w22_make) synth

w22-place: $(W22_TREE)/ready
	$(w22_make) place

# What CI runs of release 2.2: placement through global placement and stitching, with the
# floorplan check; then the early sign-off run and the equivalence proof
w22-ci-place: $(W22_TREE)/ready
	$(w22_make) ci-place

w22-early: w22-ci-place
	signoff run $(W22_CONFIG) --early $(W22_FLOW)/$(EARLY_STAGE).def

w22-equiv: w22-ci-place
	$(w22_make) equiv

w22-cts: $(W22_TREE)/ready
	$(w22_make) cts

w22-route: $(W22_TREE)/ready
	$(w22_make) cts route

w22-final: $(W22_TREE)/ready
	$(w22_make) final gds

.PHONY: w22-checks w22-views w22-signoff w22

# The project's own checks on release 2.2's layout
W22_CHECKS := crossings clock-tree clock-tree-cap-bad four-state
w22-checks: w22-final
	$(w22_make) $(W22_CHECKS) SIGNOFF_CONFIG=$(W22_CONFIG) FOUR_STATE_PERIOD=$(W128_PERIOD_NS)
	$(w22_make) scan-check SCAN_NETLIST=build/flow/final.v
	$(w22_make) scan-table
	cp $(W22_TREE)/doc/scan.inc.rst doc/scan-$(W22_RELEASE).inc.rst
	$(w22_make) spare-check spare-table
	cp $(W22_TREE)/doc/spares.inc.rst doc/spares-$(W22_RELEASE).inc.rst

# Hand-off views of release 2.2, with the check of the timing abstract, and the picture
# with the clock gates marked. A miss of the abstract check stands in signoff/pending as
# $(W22_ROW)-abstract with its figure, and the row must go once the check passes.
w22_abstract_check = if $(w22_make) abstract-check; then \
		! grep '^$(W22_ROW)-abstract ' signoff/pending; \
	else \
		grep '^$(W22_ROW)-abstract ' signoff/pending \
			|| { echo "the abstract check failed, and signoff/pending has no $(W22_ROW)-abstract row"; exit 1; }; \
	fi
W22_GATE_CELL := ICGx2_ASAP7_75t_L
w22-views: w22-final
	$(w22_make) views latency-table pin-table
	$(w22_abstract_check)
	$(w22_make) abstract-check-bad
	cd $(W22_TREE) && $(PYTHON) flow/picture.py --def build/flow/final.def \
		--lef $(subst fakeram_256x64,$(W128_RECORD_MACRO),$(GDS_LEFS)) \
		--gates $(W22_GATE_CELL) --out doc/layout.png
	cp $(W22_TREE)/doc/layout.png doc/layout-$(W22_RELEASE).png
	cp $(W22_TREE)/doc/latency.inc.rst doc/latency-$(W22_RELEASE).inc.rst
	cmp $(W22_TREE)/doc/pins.inc.rst doc/pins.inc.rst

# The frozen table compares release 2.2 with release 2.0's final layout
w22-signoff: w22-checks w22-views w128-final
	signoff run $(W22_CONFIG) $(W22_SIGNOFF_FLAGS)
	$(w22_make) worst-paths SIGNOFF_PARASITICS=$(CURDIR)/build/signoff/$(basename $(notdir $(W22_CONFIG)))/parasitics

# The release bars apply to release 2.2 only once its power goal is met
W22_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

w22: w22-signoff

# Mutants of the gating: each patch of tests/cases/mutants_w22 goes on a copy of the copy's
# RTL. The top testbench's runs, with the gates' assertions, the unit benches, the two
# test-mode benches and the benches of W22_MUTANT_BENCHES must not all pass on it. The
# test-mode benches catch the mutants that differ only while the gates are held open.
W22_MUTANTS := $(sort $(wildcard tests/cases/mutants_w22/*.patch))
W22_MUTANT_DIR := $(W22_DIR)/mutants
W22_MUTANT_TESTS := workload review_cases banks div_sync latency match_header match_window queue_overflow \
	reset_acq reset_ahb sequence skew sync_loss status_clear
.PHONY: w22-mutants
w22-mutants: $(W22_TREE)/ready unit-lists
	test -n "$(W22_MUTANTS)"
	rm -rf $(W22_MUTANT_DIR)
	survivors=0; \
	for mutant in $(W22_MUTANTS); do \
		name=$$(basename $$mutant .patch); folder=$(W22_MUTANT_DIR)/$$name; \
		mkdir -p $$folder/tree/tb && cp -r $(W22_TREE)/rtl $$folder/tree/rtl && cp -r $(W21_TREE)/tb/unit $$folder/tree/tb/ \
			&& patch -s -p1 -d $$folder/tree < $$mutant || exit 1; \
		$(call w21_files,$$folder/tree/rtl,$$folder/files.f) || exit 1; \
		caught=""; \
		for test in $(W22_MUTANT_TESTS); do \
			$(call simulate,$$folder/files.f,ozona_tb,1) +test=$$test +period_ns=$(W128_PERIOD_NS) \
				> $$folder/$$test.log 2>&1 || true; \
			if ! grep -qx 'BENCH PASS' $$folder/$$test.log && ! grep -qx 'BENCH FAIL' $$folder/$$test.log \
				&& ! grep -q '^$(SIM_ERROR_PREFIX)' $$folder/$$test.log; then \
				echo "NO RESULT $$name $$test"; tail -5 $$folder/$$test.log; exit 1; \
			fi; \
			found=$$(grep -m1 -E '^FAIL |^$(SIM_ERROR_PREFIX)' $$folder/$$test.log || true); \
			if [ -n "$$found" ]; then caught="$$test: $$found"; break; fi; \
		done; \
		if [ -z "$$caught" ]; then \
			$(call eco_unit_run,$$folder/tree,$(W22_UNIT_MISSES),$$folder/unit,$(W22_UNIT_PLUSARGS)) --also $(W21_UNIT_RUNS) \
				> $$folder/unit.txt 2>&1 || true; \
			grep -q ' unit runs as expected$$' $$folder/unit.txt || grep -q '^FAIL ' $$folder/unit.txt \
				|| { echo "NO RESULT $$name"; tail -5 $$folder/unit.txt; exit 1; }; \
			caught=$$(grep -m1 '^FAIL ' $$folder/unit.txt || true); \
		fi; \
		if [ -z "$$caught" ]; then \
			( $(call w22_gate_benches,$$folder/tree/rtl,$$folder/gates) ) > /dev/null 2>&1 || true; \
			if [ ! -s $$folder/gates/summary.txt ] || grep -q 'NO RESULT' $$folder/gates/summary.txt; then \
				echo "NO RESULT $$name"; cat $$folder/gates/summary.txt 2>/dev/null; exit 1; \
			fi; \
			caught=$$(grep -m1 ' FAIL: ' $$folder/gates/summary.txt || true); \
		fi; \
		if [ -z "$$caught" ] && [ -n "$(W22_MUTANT_BENCHES)" ]; then \
			( $(call repair_run,$$folder/tree/rtl,$$folder/benches,pass,$(W22_MUTANT_BENCHES),$(W22_UNIT_PLUSARGS)) ) \
				> /dev/null 2>&1 || true; \
			if [ ! -s $$folder/benches/summary.txt ] || grep -q ' no result ' $$folder/benches/summary.txt; then \
				echo "NO RESULT $$name"; cat $$folder/benches/summary.txt 2>/dev/null; exit 1; \
			fi; \
			caught=$$(grep -m1 ' fail ' $$folder/benches/summary.txt || true); \
		fi; \
		if [ -n "$$caught" ]; then \
			echo "KILLED $$name: $$(echo "$$caught" | head -1 | cut -c1-160)"; \
		else \
			echo "SURVIVED $$name"; survivors=$$((survivors + 1)); \
		fi; \
	done; \
	test $$survivors = 0
