# Synthesis, layout stages, layout checks and hand-off views, included by the top Makefile

include tools/tools.mk

FLOW_DIR := build/flow
FLOW_LOGS := $(FLOW_DIR)/logs
FLOW_RTL ?= rtl/ozona_pkg.sv $(filter-out rtl/ozona_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_COMMON := flow/settings.tcl flow/stage.tcl constraints/func.sdc tools/tools.mk
EARLY_STAGE ?= 9_place

.PHONY: synth floorplan place ci-place floorplan-check-bad early equiv flow_always
flow_always:

# Hash stamps
# A stamp holds the hash of its inputs' names and contents and is rewritten only when
# that hash changes, so a stage reruns for new content and never for a new date alone.
# Each make writes its own scratch file, so that two makes at once never mix theirs.
define flow_stamp
	@mkdir -p $(dir $(1)) $(FLOW_LOGS)
	@new=$(1).new.$$$$; { echo $(2); cat $(2); } | sha256sum > $$new; \
		if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

# Synthesis
$(FLOW_DIR)/synth.stamp: $(FLOW_RTL) tools/synth.tcl constraints/func.sdc flow_always
	$(call flow_stamp,$@,$(FLOW_RTL) tools/synth.tcl constraints/func.sdc tools/tools.mk)

# The RTL is copied first, so that the equivalence check later reads exactly the text
# that was synthesized, whatever changes in rtl/ meanwhile.
SYNTH_RTL = $(addprefix $(FLOW_DIR)/synth/rtl/,$(notdir $(FLOW_RTL)))

$(FLOW_DIR)/synth/ozona_trg.v: $(FLOW_DIR)/synth.stamp
	rm -rf $(FLOW_DIR)/synth
	mkdir -p $(FLOW_DIR)/synth/rtl
	cp $(FLOW_RTL) $(FLOW_DIR)/synth/rtl/
	$(call synthesize,$(FLOW_DIR)/synth,constraints/func.sdc,$(SYNTH_RTL)) > $(FLOW_LOGS)/synth.log 2>&1 \
		|| { tail -30 $(FLOW_LOGS)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(FLOW_DIR)/synth/results.txt

synth: $(FLOW_DIR)/synth/ozona_trg.v

# Layout stages
# $(1) database written, $(2) script, $(3) database or netlist read
define layout_stage
$(FLOW_DIR)/$(1).stamp: $(3) flow/$(2).tcl $(FLOW_COMMON) flow_always
	$$(call flow_stamp,$$@,$(3) flow/$(2).tcl $(FLOW_COMMON))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	$$(call route_stage,flow/$(2).tcl) > $(FLOW_LOGS)/$(2).log 2>&1 \
		|| { tail -30 $(FLOW_LOGS)/$(2).log; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(FLOW_DIR)/synth/ozona_trg.v))
$(eval $(call layout_stage,2_pins,pins,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_macros,macros,$(FLOW_DIR)/2_pins.odb))
$(eval $(call layout_stage,4_taps,taps,$(FLOW_DIR)/3_macros.odb))
$(eval $(call layout_stage,5_power,power,$(FLOW_DIR)/4_taps.odb))
$(eval $(call layout_stage,6_scan,scan_swap,$(FLOW_DIR)/5_power.odb))
$(eval $(call layout_stage,7_global,global_place,$(FLOW_DIR)/6_scan.odb flow/spare_gates.tcl))
$(eval $(call layout_stage,8_stitch,scan_stitch,$(FLOW_DIR)/7_global.odb))
$(eval $(call layout_stage,9_place,detail_place,$(FLOW_DIR)/8_stitch.odb flow/spare_flops.tcl))

floorplan: $(FLOW_DIR)/5_power.odb

# Checks and report of a placed stage
# The checks fail on an unconstrained endpoint, an illegal macro or a supply pin or
# grid left unconnected, and the log check on a constraint that names nothing.
# $(1) stage database
define placed_stage
$(FLOW_DIR)/$(1)_checks.stamp: $(FLOW_DIR)/$(1).odb flow/place_checks.tcl $(FLOW_COMMON) flow_always
	$$(call flow_stamp,$$@,$(FLOW_DIR)/$(1).odb flow/place_checks.tcl $(FLOW_COMMON))

$(FLOW_DIR)/$(1).checked: $(FLOW_DIR)/$(1)_checks.stamp
	FLOW_STAGE=$(1) $$(call route_stage,flow/place_checks.tcl) > $(FLOW_LOGS)/$(1)_checks.log 2>&1 \
		|| { tail -60 $(FLOW_LOGS)/$(1)_checks.log; exit 1; }
	$$(call router_names_found,$(FLOW_LOGS)/$(1)_checks.log)
	touch $$@

$(FLOW_DIR)/$(1)_report.stamp: $(FLOW_DIR)/$(1).odb flow/report.tcl $(FLOW_COMMON) flow_always
	$$(call flow_stamp,$$@,$(FLOW_DIR)/$(1).odb flow/report.tcl $(FLOW_COMMON))

$(FLOW_DIR)/$(1).report: $(FLOW_DIR)/$(1)_report.stamp
	FLOW_STAGE=$(1) $$(call route_stage,flow/report.tcl) > $(FLOW_LOGS)/$(1)_report.log 2>&1 \
		|| { tail -30 $(FLOW_LOGS)/$(1)_report.log; exit 1; }
	head -12 $$@
endef

$(eval $(call placed_stage,8_stitch))
$(eval $(call placed_stage,9_place))

# Floorplan and scan targets held by the project's own check
place: $(FLOW_DIR)/9_place.checked $(FLOW_DIR)/9_place.report
	python3 checks/floorplan_check.py --def $(FLOW_DIR)/9_place.def

ci-place: $(FLOW_DIR)/8_stitch.checked $(FLOW_DIR)/8_stitch.report
	python3 checks/floorplan_check.py --def $(FLOW_DIR)/8_stitch.def

# The floorplan check must fail on settings that move the frozen outline
floorplan-check-bad: $(FLOW_DIR)/8_stitch.checked
	! python3 checks/floorplan_check.py --def $(FLOW_DIR)/8_stitch.def \
		--settings tests/cases/floorplan_bad/settings.tcl > $(FLOW_LOGS)/floorplan_bad.log
	grep '^FAIL outline' $(FLOW_LOGS)/floorplan_bad.log

# Constraints and taps of the placed design, by the sign-off command
early: $(FLOW_DIR)/$(EARLY_STAGE).checked
	signoff run signoff/ozona_trg.toml --early $(FLOW_DIR)/$(EARLY_STAGE).def

# Equivalence of the stitched netlist, scan outputs removed, with the RTL
EQUIV_DIR := $(FLOW_DIR)/equiv
equiv: $(FLOW_DIR)/8_stitch.odb flow/equiv_netlist.tcl
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call route_stage,flow/equiv_netlist.tcl) > $(FLOW_LOGS)/equiv_netlist.log 2>&1 \
		|| { tail -30 $(FLOW_LOGS)/equiv_netlist.log; exit 1; }
	cp -r $(FLOW_DIR)/synth/stages $(EQUIV_DIR)/in/stages
	$(call equivalence_reference,$(EQUIV_DIR),$(SYNTH_RTL)) > $(FLOW_LOGS)/equiv_reference.log 2>&1 \
		|| { tail -30 $(FLOW_LOGS)/equiv_reference.log; exit 1; }
	$(call equivalence_job,$(EQUIV_DIR))
	$(call equivalence_check,$(EQUIV_DIR))

# Clock trees, repair, routing and the final database
$(eval $(call layout_stage,10_cts,cts,$(FLOW_DIR)/9_place.odb))
$(eval $(call layout_stage,11_repair,repair,$(FLOW_DIR)/10_cts.odb))
$(eval $(call layout_stage,12_groute,groute,$(FLOW_DIR)/11_repair.odb))
$(eval $(call layout_stage,13_route,route,$(FLOW_DIR)/12_groute.odb))
$(eval $(call layout_stage,14_eco,eco,$(FLOW_DIR)/13_route.odb $(FLOW_DIR)/spef/13_route.spef))
$(eval $(call layout_stage,15_final,final,$(FLOW_DIR)/14_eco.odb))

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/15_final.odb
	@test -f $@

# Setup and hold by clock at both corners, behind the tree
# $(1) stage database
define tree_report
$(FLOW_DIR)/$(1)_timing.stamp: $(FLOW_DIR)/$(1).odb flow/timing_report.tcl $(FLOW_COMMON) flow_always
	$$(call flow_stamp,$$@,$(FLOW_DIR)/$(1).odb flow/timing_report.tcl $(FLOW_COMMON))

$(FLOW_DIR)/$(1).timing: $(FLOW_DIR)/$(1)_timing.stamp
	FLOW_STAGE=$(1) $$(call route_stage,flow/timing_report.tcl) > $(FLOW_LOGS)/$(1)_timing.log 2>&1 \
		|| { tail -30 $(FLOW_LOGS)/$(1)_timing.log; exit 1; }
	head -26 $$@
endef

$(eval $(call tree_report,11_repair))
$(eval $(call tree_report,12_groute))
$(eval $(call tree_report,13_route))
$(eval $(call tree_report,15_final))

# The ECO stage reads the routed stage's extraction
$(FLOW_DIR)/spef/13_route.spef: $(FLOW_DIR)/13_route.timing
	@test -f $@

.PHONY: cts route final gds layout-checks picture pin-table

cts: $(FLOW_DIR)/11_repair.timing

route: $(FLOW_DIR)/12_groute.timing $(FLOW_DIR)/13_route.timing
	grep -E '^Total ' $(FLOW_LOGS)/groute.log | tail -1
	grep -E 'DRT-0199' $(FLOW_LOGS)/route.log | tail -1

final: $(FLOW_DIR)/11_repair.timing $(FLOW_DIR)/12_groute.timing $(FLOW_DIR)/15_final.timing layout-checks

# Divided clocks declared on the divider flops and on the bypass muxes, on the final
# layout: latency by clock and worst slack by clock pair, one corner a session
FORMS_DIR := $(FLOW_DIR)/forms
.PHONY: clock-forms
clock-forms: $(FLOW_DIR)/15_final.timing flow/clock_forms.tcl
	rm -rf $(FORMS_DIR)
	mkdir -p $(FORMS_DIR)
	for form in flops muxes; do \
		for corner in slow fast; do \
			FORMS_FORM=$$form FORMS_CORNER=$$corner FORMS_OUT=$(FORMS_DIR)/$$form.$$corner.txt \
				$(call route_stage,flow/clock_forms.tcl) > $(FLOW_LOGS)/clock_forms.$$form.$$corner.log 2>&1 \
				|| { tail -30 $(FLOW_LOGS)/clock_forms.$$form.$$corner.log; exit 1; }; \
		done; \
	done
	cat $(FORMS_DIR)/*.txt

# Worst paths of the final layout with the sign-off's own extraction, for the run record:
# setup at SS by clock pair, interface and SRAM in func, hold at FF in func and shift
PATHS_DIR := $(FLOW_DIR)/paths
SIGNOFF_PARASITICS ?= build/signoff/ozona_trg/parasitics
.PHONY: worst-paths
worst-paths: $(FLOW_DIR)/15_final.odb flow/worst_paths.tcl
	rm -rf $(PATHS_DIR)
	mkdir -p $(PATHS_DIR)
	for session in func.SS func.FF shift.FF; do \
		mode=$${session%.*}; corner=$${session#*.}; \
		test -f $(SIGNOFF_PARASITICS)/$$corner.spef || { echo "no $(SIGNOFF_PARASITICS)/$$corner.spef"; exit 1; }; \
		PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef \
			PATHS_OUT=$(PATHS_DIR)/$$session.txt $(call route_stage,flow/worst_paths.tcl) \
			> $(FLOW_LOGS)/worst_paths.$$session.log 2>&1 || { tail -30 $(FLOW_LOGS)/worst_paths.$$session.log; exit 1; }; \
	done
	grep -h -A1 '^== ' $(PATHS_DIR)/*.txt | grep -E '^== |^Startpoint' | paste - - | cut -c1-160

# GDS: the final DEF streamed with the kit's cell layouts. The SRAMs ship no layout
# and stay as the abstracts of their LEF views.
KIT := $(FLOW_HOME)/platforms/asap7
GDS_TECH := $(KIT)/KLayout/asap7.lyt
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/$(RECORD_MACRO).lef
GDS_CELLS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds_merge.py tools/tools.mk
	$(call gds_merge,$(FLOW_DIR)/final.def,$@) > $(FLOW_LOGS)/gds.log 2>&1 \
		|| { tail -30 $(FLOW_LOGS)/gds.log; exit 1; }
	tail -3 $(FLOW_LOGS)/gds.log

gds: $(FLOW_DIR)/final.gds

# Project checks on the final database
CHECK_DIR := $(FLOW_DIR)/checks
layout-checks: $(FLOW_DIR)/final.def $(FLOW_DIR)/15_final.odb
	mkdir -p $(CHECK_DIR)
	FLOW_STAGE=15_final CHECK_DIR=$(CHECK_DIR)/clock_tree $(call route_stage,checks/clock_tree.tcl) \
		> $(FLOW_LOGS)/clock_tree_check.log 2>&1 || { tail -30 $(FLOW_LOGS)/clock_tree_check.log; exit 1; }
	python3 checks/clock_tree.py --sinks $(CHECK_DIR)/clock_tree/sinks.tsv --graph $(CHECK_DIR)/clock_tree/graph.tsv \
		--report $(CHECK_DIR)/clock_tree.txt
	python3 checks/slvt_share.py --def $(FLOW_DIR)/final.def --report $(CHECK_DIR)/slvt_share.txt
	python3 checks/utilisation.py --def $(FLOW_DIR)/final.def --netlist $(FLOW_DIR)/synth/ozona_trg.v --record-macro $(RECORD_MACRO) \
		--report $(CHECK_DIR)/utilisation.txt

# Layout picture for the README, drawn in KLayout
picture: $(FLOW_DIR)/final.def flow/picture.py
	mkdir -p $(FLOW_LOGS)
	python3 flow/picture.py --def $(FLOW_DIR)/final.def --lef $(GDS_LEFS) --out doc/layout.png \
		> $(FLOW_LOGS)/picture.log 2>&1 || { tail -30 $(FLOW_LOGS)/picture.log; exit 1; }
	cat $(FLOW_LOGS)/picture.log
	ls -l doc/layout.png

# Pin table of the integration notes, generated from the final DEF
pin-table: $(FLOW_DIR)/final.def flow/pin_table.py
	python3 flow/pin_table.py --def $(FLOW_DIR)/final.def > doc/pins.inc.rst

# Each project check fails on its bad input
.PHONY: checks-test
checks-test:
	mkdir -p $(FLOW_LOGS)
	python3 checks/clock_tree.py --sinks tests/cases/clock_tree_bad/sinks.tsv \
		--graph tests/cases/clock_tree_bad/graph.tsv > $(FLOW_LOGS)/clock_tree_bad.log || true
	grep -q '^FAIL skew clk_samp ' $(FLOW_LOGS)/clock_tree_bad.log
	python3 checks/slvt_share.py --def tests/cases/slvt_share_bad/cells.def > $(FLOW_LOGS)/slvt_share_bad.log || true
	grep -q '^FAIL slvt share' $(FLOW_LOGS)/slvt_share_bad.log
	python3 checks/utilisation.py --def tests/cases/utilisation_bad/cells.def \
		--netlist tests/cases/utilisation_bad/netlist.v > $(FLOW_LOGS)/utilisation_bad.log || true
	grep -q '^FAIL utilisation' $(FLOW_LOGS)/utilisation_bad.log
	@echo "checks-test: each check failed on its bad input"
