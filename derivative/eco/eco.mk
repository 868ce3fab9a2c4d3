# Release 2.1: DESKEW_STATUS's sticky bits made write-1-to-clear, as a metal-only ECO on
# release 2.0's routed database, included by the top Makefile after derivative/derivative.mk
#
# The copy of the project lives in W21_TREE. Its RTL is release 2.0's with
# derivative/eco/rtl.patch applied, its testbench and model are release 1.1's patched ones
# with derivative/eco/bench.patch applied, and everything else links back to the project
# or to release 2.0's copy. Synthesis of the patched RTL is the reference of the
# equivalence proof; the layout is release 2.0's final database with spare cells rewired.

W21_DIR := build/w21
W21_TREE := $(W21_DIR)/tree
W21_FLOW := $(W21_TREE)/build/flow
W21_ECO := $(W21_DIR)/eco
W128_FLOW ?= $(W128_TREE)/build/flow
W21_CONFIG := signoff/ozona_trg_w128_eco.toml
W21_PATCHES := derivative/eco/rtl.patch derivative/eco/bench.patch
W21_LINKS := Makefile design.json designs checks tools macros signoff eco grade derivative
# The tree's layout stages are never run: its final database is the ECO's
W21_KEEP := -o build/flow/15_final.odb
w21_make = $(MAKE) -C $(W21_TREE) --no-print-directory RECORD_MACRO=$(W128_RECORD_MACRO) $(W21_KEEP)

.PHONY: w21-tree w21-bench w21-synth w21-failing-case w21-eco w21-final w21-checks w21-views w21-signoff

# Patched copy
$(W21_DIR)/tree.stamp: $(W128_TREE)/ready $(W21_PATCHES) derivative/eco/eco.mk flow_always
	$(call flow_stamp,$@,$(W128_DIR)/tree.stamp $(ECO_DIR)/tree.stamp $(W21_PATCHES) derivative/eco/eco.mk)

$(W21_TREE)/ready: $(W21_DIR)/tree.stamp
	rm -rf $(W21_TREE)/rtl $(W21_TREE)/tb $(W21_TREE)/model $(W21_TREE)/tests $(W21_TREE)/constraints \
		$(W21_TREE)/flow $@
	mkdir -p $(W21_TREE)/constraints $(W21_TREE)/flow $(W21_TREE)/doc $(W21_FLOW)
	cp -r $(W128_TREE)/rtl $(W21_TREE)/rtl
	cp -r $(ECO_TREE)/tb $(ECO_TREE)/model $(W21_TREE)/
	mkdir -p $(W21_TREE)/tests/cases
	cp $(ECO_TREE)/tests/cases/generate.py $(ECO_TREE)/tests/cases/README.rst $(W21_TREE)/tests/cases/
	for entry in tests/cases/*; do \
		[ -e $(W21_TREE)/$$entry ] || ln -s $(CURDIR)/$$entry $(W21_TREE)/$$entry || exit 1; \
	done
	for patch_file in $(W21_PATCHES); do patch -s -p1 -d $(W21_TREE) < $$patch_file || exit 1; done
	for name in $(W21_LINKS); do ln -sfn $(CURDIR)/$$name $(W21_TREE)/$$name || exit 1; done
	ln -s $(CURDIR)/constraints/w128/func.sdc $(W21_TREE)/constraints/func.sdc
	ln -s $(CURDIR)/constraints/w128/shift.sdc $(W21_TREE)/constraints/shift.sdc
	for file in flow/*; do \
		[ $$file = flow/settings.tcl ] || ln -s $(CURDIR)/$$file $(W21_TREE)/$$file || exit 1; \
	done
	cp $(W128_TREE)/flow/settings.tcl $(W21_TREE)/flow/settings.tcl
	touch $@

w21-tree: $(W21_TREE)/ready

# The patched bench on the patched RTL at the grade's period, by the sign-off command
w21-bench: $(W21_TREE)/ready
	signoff run $(W21_CONFIG) --only lock,design,bench --out build/signoff/w21_bench

# Synthesis of the patched RTL, the reference netlist of the equivalence proof
w21-synth: $(W21_TREE)/ready
	$(w21_make) synth

# The metal-only change on release 2.0's final database, in three router sessions and a
# splice: spare cells rewired, changed nets routed on M5 and below beside every other
# net held, their wiring put into the patched DEF, and the final database read back.
# $(call w21_session,SCRIPT,LOG) runs a router session in the tree. Release 2.0's final
# database comes from w128-final, which does nothing when it is up to date, so make w21
# also runs alone from an empty build folder.
W21_STAGE_FILES := derivative/eco/spare_patch.tcl derivative/eco/spare_eco.tcl derivative/eco/spare_route.tcl \
	derivative/eco/splice.py derivative/eco/spare_final.tcl flow/settings.tcl tools/tools.mk
w21_session = ( cd $(W21_TREE) && ECO_OUT=$(CURDIR)/$(W21_ECO) ECO_START=$(CURDIR)/$(W128_FLOW)/final.odb \
	$(call route_stage,$(1)) ) > $(W21_ECO)/$(2) 2>&1 || { tail -30 $(W21_ECO)/$(2); exit 1; }

$(W21_ECO)/eco.stamp: $(W21_TREE)/ready w128-final $(W21_STAGE_FILES) flow_always
	$(call flow_stamp,$@,$(W128_FLOW)/final.def $(W21_STAGE_FILES) $(W21_TREE)/flow/settings.tcl)

$(W21_FLOW)/15_final.odb: $(W21_ECO)/eco.stamp
	rm -f $(W21_ECO)/patched.def $(W21_ECO)/routed.def $(W21_ECO)/final.def
	$(call w21_session,derivative/eco/spare_eco.tcl,spare_eco.log)
	grep '^eco: ' $(W21_ECO)/spare_eco.log
	$(call w21_session,derivative/eco/spare_route.tcl,spare_route.log)
	grep -E '^eco route: |DRT-0199|Total wire length = ' $(W21_ECO)/spare_route.log | tail -3
	$(PYTHON) derivative/eco/splice.py --patched $(W21_ECO)/patched.def --routed $(W21_ECO)/routed.def \
		--full $(W21_ECO)/full_nets.txt --branches $(W21_ECO)/branches.txt --out $(W21_ECO)/final.def
	$(call w21_session,derivative/eco/spare_final.tcl,spare_final.log)
	cp $(W21_ECO)/patch.tsv $(W21_FLOW)/eco_patch.tsv
	cp $(W128_FLOW)/spares.tsv $(W21_FLOW)/spares.tsv

w21-eco: $(W21_FLOW)/15_final.odb

# Timing, GDS and layout checks of the final database, by the release flow in the tree. The
# checks read the synthesized netlist of the patched RTL.
w21-final: w21-eco w21-synth
	$(w21_make) build/flow/15_final.timing build/flow/final.gds layout-checks

# The project's own checks on the ECO'd layout. The four-state run takes the tree's RTL,
# which is release 2.1's; the netlist rests on the equivalence proof. The spare, scan and
# floorplan checks read the patch table. The ECO moves no cell, so the floorplan check
# reads release 2.0's placed DEF, which is release 2.1's placement too.
W21_PATCH_TABLE := build/flow/eco_patch.tsv
W21_CHECKS := crossings clock-tree clock-tree-cap-bad four-state
w21-checks: w21-final
	$(w21_make) $(W21_CHECKS) SIGNOFF_CONFIG=$(W21_CONFIG) FOUR_STATE_PERIOD=$(W128_PERIOD_NS)
	$(w21_make) scan-check SCAN_NETLIST=build/flow/final.v SPARE_PATCH=$(W21_PATCH_TABLE)
	$(w21_make) scan-table
	cp $(W21_TREE)/doc/scan.inc.rst doc/scan-2.1.inc.rst
	$(w21_make) spare-check spare-table SPARE_PATCH=$(W21_PATCH_TABLE)
	cp $(W21_TREE)/doc/spares.inc.rst doc/spares-2.1.inc.rst
	$(PYTHON) checks/floorplan_check.py --def $(W128_FLOW)/9_place.def --netlist $(W128_FLOW)/synth/ozona_trg.v \
		--settings $(W21_TREE)/flow/settings.tcl \
		--patch $(W21_TREE)/$(W21_PATCH_TABLE)
	$(PYTHON) derivative/eco/patch_table.py --patch $(W21_TREE)/$(W21_PATCH_TABLE) --out doc/eco-2.1.inc.rst

# Hand-off views of release 2.1, with the check of the timing abstract, and the picture
# with the used spares marked
w21-views: w21-final
	$(w21_make) views latency-table abstract-check abstract-check-bad pin-table
	cd $(W21_TREE) && $(PYTHON) flow/picture.py --def build/flow/final.def \
		--lef $(subst fakeram_256x64,$(W128_RECORD_MACRO),$(GDS_LEFS)) \
		--used $(W21_PATCH_TABLE) --out doc/layout.png
	cp $(W21_TREE)/doc/layout.png doc/layout-2.1.png
	cp $(W21_TREE)/doc/latency.inc.rst doc/latency-2.1.inc.rst
	cmp $(W21_TREE)/doc/pins.inc.rst doc/pins.inc.rst

w21-signoff: w21-checks w21-views
	signoff run $(W21_CONFIG) $(SIGNOFF_FLAGS)
	$(w21_make) worst-paths SIGNOFF_PARASITICS=$(W21_PARASITICS)
	$(MAKE) w21-spare-paths

# The worst paths through the used spares by clock pair, setup at SS and hold at FF, with the
# sign-off's parasitics
W21_PARASITICS := $(CURDIR)/build/signoff/ozona_trg_w128_eco/parasitics
W21_SPARE_PATHS := $(W21_DIR)/spare_paths
.PHONY: w21-spare-paths
w21-spare-paths:
	rm -rf $(W21_SPARE_PATHS)
	mkdir -p $(W21_SPARE_PATHS)
	for corner in SS FF; do \
		test -f $(W21_PARASITICS)/$$corner.spef || { echo "no $(W21_PARASITICS)/$$corner.spef"; exit 1; }; \
		( cd $(W21_TREE) && PATHS_CORNER=$$corner PATHS_SPEF=$(W21_PARASITICS)/$$corner.spef \
			PATHS_OUT=$(CURDIR)/$(W21_SPARE_PATHS)/$$corner.txt $(call route_stage,derivative/eco/spare_paths.tcl) ) \
			> $(W21_SPARE_PATHS)/$$corner.log 2>&1 || { tail -20 $(W21_SPARE_PATHS)/$$corner.log; exit 1; }; \
	done
	grep -h -E '^== |^used |slack' $(W21_SPARE_PATHS)/SS.txt $(W21_SPARE_PATHS)/FF.txt

w21: w21-signoff
.PHONY: w21-cases w21-cases-check w21-unit-benches w21-failing-case w21-mutants

# Release 2.1's cases, written by the copy's generator from its model, whose unit tests run
# first in the check. A case that comes out the same as release 1.1's is read from release
# 1.1's folder, so tests/cases/w21 holds only those that differ: the reads of ID, the review
# run with the clear sequence, and the clear case of the failing-case run.
W21_CASES := tests/cases/w21
W21_CASES_BUILD := $(W21_DIR)/cases
w21_generate = rm -rf $(W21_CASES_BUILD) && cd $(W21_TREE) && $(PYTHON) tests/cases/generate.py \
	--out $(CURDIR)/$(W21_CASES_BUILD) > $(CURDIR)/$(W21_DIR)/cases.log || { tail -5 $(CURDIR)/$(W21_DIR)/cases.log; exit 1; }

w21-cases: $(W21_TREE)/ready
	$(w21_generate)
	mkdir -p $(W21_CASES)
	for folder in $(W21_CASES_BUILD)/*/; do \
		name=$$(basename $$folder); rm -rf $(W21_CASES)/$$name; \
		diff -rq $$folder $(ECO_CASES)/$$name > /dev/null 2>&1 || cp -r $$folder $(W21_CASES)/$$name || exit 1; \
	done
	ls $(W21_CASES)

w21-cases-check: $(W21_TREE)/ready
	cd $(W21_TREE) && $(PYTHON) -m pytest -q model/test_model.py
	$(w21_generate)
	for folder in $(W21_CASES)/*/; do \
		test -d $(W21_CASES_BUILD)/$$(basename $$folder) || { echo "$$folder: not a case of the generator"; exit 1; }; \
	done
	for folder in $(W21_CASES_BUILD)/*/; do \
		name=$$(basename $$folder); \
		if [ -d $(W21_CASES)/$$name ]; then \
			diff -rq $$folder $(W21_CASES)/$$name || exit 1; \
			if diff -rq $(W21_CASES)/$$name $(ECO_CASES)/$$name > /dev/null 2>&1; then \
				echo "$(W21_CASES)/$$name: the same as release 1.1's"; exit 1; \
			fi; \
		else \
			diff -rq $$folder $(ECO_CASES)/$$name || exit 1; \
		fi; \
	done
	@echo "release 2.1's cases are the generator's"

# Every unit testbench on the copy, and the copy's own: the event queue's clear at the middle
# clk_half edge and the register block's status bits
W21_UNIT_DIR := $(W21_DIR)/unit
W21_UNIT_RUNS := event_queue::pass registers_status::pass
w21-unit-benches: $(W21_TREE)/ready unit-lists
	rm -rf $(W21_UNIT_DIR)
	$(call eco_unit_run,$(W21_TREE),eco/unit_misses.txt,$(W21_UNIT_DIR)) --also $(W21_UNIT_RUNS)

# The bench of the copy on an RTL folder, with the cell and memory models:
# $(call w21_files,RTL_FOLDER,FILE_LIST)
w21_files = { sed -n "s|^ *\"$(W21_TREE)/rtl/\([a-z0-9_]*\.sv\)\",\{0,1\}\$$|$(1)/\1|p" designs/ozona_trg_w128_eco.json; \
	ls $(UNIT_DIR)/cells/L_*.v macros/*.sv; echo $(W21_TREE)/tb/ozona_tb.sv; } > $(2) && \
	test $$(grep -c '/ozona_[a-z0-9_]*\.sv$$' $(2)) -ge 40
# $(call w21_status_clear,FILE_LIST,LOG)
w21_status_clear = $(call simulate,$(1),ozona_tb,1) +test=status_clear +keep_going +period_ns=$(W128_PERIOD_NS) \
	> $(2) 2>&1

# The failing case: release 2.0's RTL under the status_clear run must fail, on the reads of
# DESKEW_STATUS only, and release 2.1's must pass it
W21_BEFORE_DIR := $(W21_DIR)/before
W21_AFTER_DIR := $(W21_DIR)/after
w21-failing-case: $(W21_TREE)/ready unit-lists
	rm -rf $(W21_BEFORE_DIR) $(W21_AFTER_DIR)
	mkdir -p $(W21_BEFORE_DIR) $(W21_AFTER_DIR)
	$(call w21_files,$(W128_TREE)/rtl,$(W21_BEFORE_DIR)/files.f)
	$(call w21_status_clear,$(W21_BEFORE_DIR)/files.f,$(W21_BEFORE_DIR)/sim.log) || true
	grep -E '^FAIL |failed checks' $(W21_BEFORE_DIR)/sim.log | head -20
	grep -qx 'BENCH FAIL' $(W21_BEFORE_DIR)/sim.log
	grep -q '^FAIL .*AHB read 000c ' $(W21_BEFORE_DIR)/sim.log
	! grep -E '^FAIL ' $(W21_BEFORE_DIR)/sim.log | grep -v 'AHB read 000c '
	$(call w21_files,$(W21_TREE)/rtl,$(W21_AFTER_DIR)/files.f)
	$(call w21_status_clear,$(W21_AFTER_DIR)/files.f,$(W21_AFTER_DIR)/sim.log)
	grep -qx 'BENCH PASS' $(W21_AFTER_DIR)/sim.log
	! grep -q '^FAIL ' $(W21_AFTER_DIR)/sim.log
	@echo "status_clear fails on release 2.0's RTL and passes on release 2.1's"

# Mutants of release 2.1's change: each patch of tests/cases/mutants_w21 goes on a copy of the
# copy's RTL. The status_clear run and the copy's own unit benches must not all pass on it.
W21_MUTANTS := $(sort $(wildcard tests/cases/mutants_w21/*.patch))
W21_MUTANT_DIR := $(W21_DIR)/mutants
w21-mutants: $(W21_TREE)/ready unit-lists
	test -n "$(W21_MUTANTS)"
	rm -rf $(W21_MUTANT_DIR)
	survivors=0; \
	for mutant in $(W21_MUTANTS); do \
		name=$$(basename $$mutant .patch); folder=$(W21_MUTANT_DIR)/$$name; \
		mkdir -p $$folder/tree/tb && cp -r $(W21_TREE)/rtl $$folder/tree/rtl && cp -r $(W21_TREE)/tb/unit $$folder/tree/tb/ \
			&& patch -s -p1 -d $$folder/tree < $$mutant || exit 1; \
		$(call w21_files,$$folder/tree/rtl,$$folder/files.f) || exit 1; \
		$(call w21_status_clear,$$folder/files.f,$$folder/sim.log) || true; \
		$(call eco_unit_run,$$folder/tree,eco/unit_misses.txt,$$folder/unit) --also $(W21_UNIT_RUNS) \
			--only event_queue registers_status > $$folder/unit.txt 2>&1 || true; \
		if ! grep -qx 'BENCH PASS' $$folder/sim.log && ! grep -qx 'BENCH FAIL' $$folder/sim.log; then \
			echo "NO RESULT $$name"; tail -5 $$folder/sim.log; exit 1; \
		fi; \
		grep -q ' unit runs as expected$$' $$folder/unit.txt || { echo "NO RESULT $$name"; tail -5 $$folder/unit.txt; exit 1; }; \
		caught=$$({ grep -m1 -E '^FAIL |^$(SIM_ERROR_PREFIX)' $$folder/sim.log; grep -m1 '^FAIL ' $$folder/unit.txt; } || true); \
		if [ -n "$$caught" ]; then \
			echo "KILLED $$name: $$(echo "$$caught" | head -1)"; \
		else \
			echo "SURVIVED $$name"; survivors=$$((survivors + 1)); \
		fi; \
	done; \
	test $$survivors = 0
