# Synthesis and layout through placement, included by the top Makefile

include tools/tools.mk

FLOW_DIR := build/flow
FLOW_LOGS := $(FLOW_DIR)/logs
FLOW_RTL ?= rtl/ozona_pkg.sv $(filter-out rtl/ozona_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_COMMON := flow/settings.tcl flow/stage.tcl constraints/func.sdc tools/tools.mk
EARLY_STAGE ?= 9_place

.PHONY: synth floorplan place ci-place early equiv flow_always
flow_always:

# Hash stamps
# A stamp holds the hash of its inputs' names and contents and is rewritten only when
# that hash changes, so a stage reruns for new content and never for a new date alone.
define flow_stamp
	@mkdir -p $(dir $(1)) $(FLOW_LOGS)
	@{ echo $(2); cat $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Synthesis
$(FLOW_DIR)/synth.stamp: $(FLOW_RTL) tools/synth.tcl constraints/func.sdc flow_always
	$(call flow_stamp,$@,$(FLOW_RTL) tools/synth.tcl constraints/func.sdc tools/tools.mk flow/flow.mk)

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
$(eval $(call layout_stage,7_global,global_place,$(FLOW_DIR)/6_scan.odb))
$(eval $(call layout_stage,8_stitch,scan_stitch,$(FLOW_DIR)/7_global.odb))
$(eval $(call layout_stage,9_place,detail_place,$(FLOW_DIR)/8_stitch.odb))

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
