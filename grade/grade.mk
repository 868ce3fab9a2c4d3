# Release 1.2: the 1.25 GHz grade of release 1.1, laid out anew in release 1.0's outline and
# pins, included by the top Makefile after eco/eco.mk
#
# The grade's copy of the project lives in GRADE_TREE. Its RTL, testbench and model are
# release 1.1's patched copies, its constraints folder holds the grade's SDC under the
# release's file names, and its flow folder links every layout script of the release but
# the settings, which are the release's with the grade's own appended. Every other folder
# is a link back to the project. The release flow's targets then build the grade in the
# tree, from synthesis to the final layout, under GRADE_TREE/build.

GRADE_DIR := build/grade
GRADE_TREE := $(GRADE_DIR)/tree
GRADE_FLOW := $(GRADE_TREE)/build/flow
GRADE_CONFIG := signoff/ozona_trg_1250.toml
GRADE_PERIOD_NS := 0.8
GRADE_LINKS := Makefile design.json designs checks tools macros signoff eco grade derivative
GRADE_SDC := constraints/1250/func.sdc constraints/shift.sdc
grade_make = $(MAKE) -C $(GRADE_TREE) --no-print-directory

.PHONY: grade-tree grade-bench grade-synth grade-place grade-ci-place grade-early grade-equiv grade-floorplan-bad grade-route grade-final grade-checks grade-views grade-signoff grade

# The grade's copy
$(GRADE_DIR)/tree.stamp: $(ECO_TREE)/patched $(GRADE_SDC) flow/settings.tcl grade/settings.tcl grade/grade.mk $(wildcard flow/*) flow_always
	$(call flow_stamp,$@,$(ECO_DIR)/tree.stamp $(GRADE_SDC) flow/settings.tcl grade/settings.tcl grade/grade.mk $(sort $(wildcard flow/*)))

$(GRADE_TREE)/ready: $(GRADE_DIR)/tree.stamp
	rm -rf $(GRADE_TREE)/rtl $(GRADE_TREE)/tb $(GRADE_TREE)/model $(GRADE_TREE)/tests $(GRADE_TREE)/constraints \
		$(GRADE_TREE)/flow $@
	mkdir -p $(GRADE_TREE)/constraints $(GRADE_TREE)/flow $(GRADE_TREE)/doc $(GRADE_FLOW)
	for name in rtl tb model tests; do ln -sfn $(CURDIR)/$(ECO_TREE)/$$name $(GRADE_TREE)/$$name || exit 1; done
	for name in $(GRADE_LINKS); do ln -sfn $(CURDIR)/$$name $(GRADE_TREE)/$$name || exit 1; done
	ln -s $(CURDIR)/constraints/1250/func.sdc $(GRADE_TREE)/constraints/func.sdc
	ln -s $(CURDIR)/constraints/shift.sdc $(GRADE_TREE)/constraints/shift.sdc
	for file in flow/*; do \
		[ $$file = flow/settings.tcl ] || ln -s $(CURDIR)/$$file $(GRADE_TREE)/$$file || exit 1; \
	done
	cat flow/settings.tcl grade/settings.tcl > $(GRADE_TREE)/flow/settings.tcl
	touch $@

grade-tree: $(GRADE_TREE)/ready

# The locked bench on release 1.1's RTL at the grade's period, by the sign-off command
grade-bench: $(GRADE_TREE)/ready
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/grade_bench

# Synthesis and the layout stages, by the release flow in the tree
grade-synth: $(GRADE_TREE)/ready
	$(grade_make) synth

grade-place: $(GRADE_TREE)/ready
	$(grade_make) place

# What CI runs of the grade: placement through global placement and stitching, the
# floorplan check, the early sign-off run and the equivalence proof
grade-ci-place: $(GRADE_TREE)/ready
	$(grade_make) ci-place

grade-floorplan-bad: $(GRADE_TREE)/ready
	$(grade_make) floorplan-check-bad

grade-early: grade-ci-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_FLOW)/$(EARLY_STAGE).def

grade-equiv: grade-ci-place
	$(grade_make) equiv

grade-route: $(GRADE_TREE)/ready
	$(grade_make) cts route

grade-final: $(GRADE_TREE)/ready
	$(grade_make) final gds

# The project's own checks on the grade's layout
GRADE_CHECKS := crossings clock-tree clock-tree-cap-bad four-state
grade-checks: grade-final
	$(grade_make) $(GRADE_CHECKS) SIGNOFF_CONFIG=$(GRADE_CONFIG) FOUR_STATE_PERIOD=$(GRADE_PERIOD_NS)
	$(grade_make) scan-check SCAN_NETLIST=build/flow/final.v
	$(grade_make) scan-table
	cp $(GRADE_TREE)/doc/scan.inc.rst doc/scan-1.2.inc.rst

# Hand-off views of the grade, with the check of the timing abstract; the picture and the
# latency table join the documents beside those of the earlier releases
grade-views: grade-final
	$(grade_make) views latency-table abstract-check abstract-check-bad picture pin-table
	cp $(GRADE_TREE)/doc/layout.png doc/layout-1.2.png
	cp $(GRADE_TREE)/doc/latency.inc.rst doc/latency-1.2.inc.rst
	cmp $(GRADE_TREE)/doc/pins.inc.rst doc/pins.inc.rst

# The frozen table compares the grade with release 1.0's final layout
grade-signoff: grade-checks grade-views $(FLOW_DIR)/final.def
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS)
	$(grade_make) worst-paths SIGNOFF_PARASITICS=$(CURDIR)/build/signoff/ozona_trg_1250/parasitics

grade: grade-signoff
