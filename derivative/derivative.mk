# Release 2.0: the 1.25 GHz grade with the decode table in two 256x128 SRAMs and spare
# cells for metal-only changes, laid out anew in release 1.0's outline and pins, included
# by the top Makefile after grade/grade.mk
#
# The derivative's copy of the project lives in W128_TREE, beside the grade's. Its RTL is
# release 1.1's patched copy with derivative/rtl.patch applied, its testbench, model and
# cases are release 1.1's, its constraints folder holds constraints/w128 under the
# release's file names, and its settings are the release's with the grade's and the
# derivative's appended. The tree's make gets the record macro on its command line.

W128_DIR := build/w128
W128_TREE := $(W128_DIR)/tree
W128_FLOW := $(W128_TREE)/build/flow
W128_CONFIG := signoff/ozona_trg_w128.toml
W128_PERIOD_NS := 0.8
W128_RECORD_MACRO := fakeram_256x128
W128_LINKS := Makefile design.json designs checks tools macros signoff eco grade derivative
W128_SDC := constraints/w128/func.sdc constraints/w128/shift.sdc
W128_SETTINGS := flow/settings.tcl grade/settings.tcl derivative/settings.tcl
w128_make = $(MAKE) -C $(W128_TREE) --no-print-directory RECORD_MACRO=$(W128_RECORD_MACRO)

.PHONY: w128-tree w128-bench w128-synth w128-place w128-ci-place w128-early w128-equiv w128-floorplan-bad \
	w128-route w128-final w128-checks w128-views w128-signoff w128

# The derivative's copy
$(W128_DIR)/tree.stamp: $(ECO_TREE)/patched derivative/rtl.patch $(W128_SDC) $(W128_SETTINGS) derivative/derivative.mk \
		$(wildcard flow/*) flow_always
	$(call flow_stamp,$@,$(ECO_DIR)/tree.stamp derivative/rtl.patch $(W128_SDC) $(W128_SETTINGS) derivative/derivative.mk \
		$(sort $(wildcard flow/*)))

$(W128_TREE)/ready: $(W128_DIR)/tree.stamp
	rm -rf $(W128_TREE)/rtl $(W128_TREE)/tb $(W128_TREE)/model $(W128_TREE)/tests $(W128_TREE)/constraints \
		$(W128_TREE)/flow $@
	mkdir -p $(W128_TREE)/constraints $(W128_TREE)/flow $(W128_TREE)/doc $(W128_FLOW)
	cp -r $(ECO_TREE)/rtl $(W128_TREE)/rtl
	patch -s -p1 -d $(W128_TREE) < derivative/rtl.patch
	for name in tb model tests; do ln -sfn $(CURDIR)/$(ECO_TREE)/$$name $(W128_TREE)/$$name || exit 1; done
	for name in $(W128_LINKS); do ln -sfn $(CURDIR)/$$name $(W128_TREE)/$$name || exit 1; done
	ln -s $(CURDIR)/constraints/w128/func.sdc $(W128_TREE)/constraints/func.sdc
	ln -s $(CURDIR)/constraints/w128/shift.sdc $(W128_TREE)/constraints/shift.sdc
	for file in flow/*; do \
		[ $$file = flow/settings.tcl ] || ln -s $(CURDIR)/$$file $(W128_TREE)/$$file || exit 1; \
	done
	cat $(W128_SETTINGS) > $(W128_TREE)/flow/settings.tcl
	touch $@

w128-tree: $(W128_TREE)/ready

# The locked bench on the derivative's RTL at the grade's period, by the sign-off command
w128-bench: $(W128_TREE)/ready
	signoff run $(W128_CONFIG) --only lock,design,bench --out build/signoff/w128_bench

# Synthesis and the layout stages, by the release flow in the tree
w128-synth: $(W128_TREE)/ready
	$(w128_make) synth

w128-place: $(W128_TREE)/ready
	$(w128_make) place

# What CI runs of the derivative: placement through global placement and stitching, the
# floorplan check, the early sign-off run and the equivalence proof
w128-ci-place: $(W128_TREE)/ready
	$(w128_make) ci-place

w128-floorplan-bad: $(W128_TREE)/ready
	$(w128_make) floorplan-check-bad

w128-early: w128-ci-place
	signoff run $(W128_CONFIG) --early $(W128_FLOW)/$(EARLY_STAGE).def

w128-equiv: w128-ci-place
	$(w128_make) equiv

w128-route: $(W128_TREE)/ready
	$(w128_make) cts route

w128-final: $(W128_TREE)/ready
	$(w128_make) final gds

# The project's own checks on the derivative's layout
W128_CHECKS := crossings clock-tree clock-tree-cap-bad four-state
w128-checks: w128-final
	$(w128_make) $(W128_CHECKS) SIGNOFF_CONFIG=$(W128_CONFIG) FOUR_STATE_PERIOD=$(W128_PERIOD_NS)
	$(w128_make) scan-check SCAN_NETLIST=build/flow/final.v
	$(w128_make) scan-table
	cp $(W128_TREE)/doc/scan.inc.rst doc/scan-2.0.inc.rst
	$(w128_make) spare-check spare-scan-bad spare-table
	cp $(W128_TREE)/doc/spares.inc.rst doc/spares-2.0.inc.rst

# Hand-off views of the derivative, with the check of the timing abstract; the picture and
# the latency table join the documents beside those of the earlier releases
w128-views: w128-final
	$(w128_make) views latency-table abstract-check abstract-check-bad picture pin-table
	cp $(W128_TREE)/doc/layout.png doc/layout-2.0.png
	cp $(W128_TREE)/doc/latency.inc.rst doc/latency-2.0.inc.rst
	cmp $(W128_TREE)/doc/pins.inc.rst doc/pins.inc.rst

# The frozen table compares the derivative with release 1.0's final layout. The sign-off
# reads that layout with the derivative's macro views, which lack the 256x64, so the start
# is release 1.0's final DEF without its four record SRAMs and their pin connections. The
# ports, pins, pin order and outline that the table keeps are untouched.
W128_START := $(W128_DIR)/release-1.0-start.def
$(W128_START): $(FLOW_DIR)/final.def
	mkdir -p $(dir $@)
	awk 'NR == FNR { if ($$1 == "-" && $$3 == "fakeram_256x64") { removed++; names[$$2] = 1 } next } \
		$$1 == "COMPONENTS" && $$3 == ";" { $$2 -= removed } \
		$$1 == "-" && $$3 == "fakeram_256x64" { next } \
		{ for (name in names) { gsub(" \\( " name " [^ )]+ \\)", "") } print }' $< $< > $@
	test $$(grep -c 'fakeram_256x64' $@) = 0
	grep -q '^END COMPONENTS' $@

w128-signoff: w128-checks w128-views $(W128_START)
	signoff run $(W128_CONFIG) $(SIGNOFF_FLAGS)
	$(w128_make) worst-paths SIGNOFF_PARASITICS=$(CURDIR)/build/signoff/ozona_trg_w128/parasitics

w128: w128-signoff
