# Crossing and clock tree checks on a layout database, each corner in a router session of its own

CHECKS_STAGE ?= 15_final
CHECKS_SDC ?= constraints/func.sdc
CHECKS_OUT ?= build/checks
# The bad inputs need only a placed database
CHECKS_BAD_STAGE ?= $(EARLY_STAGE)

CHECKS_CORNERS := slow fast
CHECKS_TCL := checks/corner.tcl flow/settings.tcl flow/stage.tcl

.PHONY: crossings crossings-bad clock-tree clock-tree-bad clock-tree-cap-bad

# $(1) script, $(2) stage, $(3) constraints, $(4) output folder; both corners side by side
define corner_sessions
	mkdir -p $(4)
	for corner in $(CHECKS_CORNERS); do \
		FLOW_STAGE=$(2) CHECK_SDC=$(3) CHECK_CORNER=$$corner CHECK_DIR=$(4)/$$corner \
			$(call route_stage,$(1)) > $(4)/$$corner.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	[ $$status = 0 ] || { for corner in $(CHECKS_CORNERS); do tail -20 $(4)/$$corner.log; done; exit 1; }
endef

# $(1) folder of the two sessions, $(2) constraints
crossings_judge = $(PYTHON) checks/crossings.py --slow $(1)/slow --fast $(1)/fast --sdc $(2) \
	--multicycles checks/multicycles.tsv --config $(SIGNOFF_CONFIG)

# Crossings among the synchronous clocks and the hclk bridge
crossings: $(FLOW_DIR)/$(CHECKS_STAGE).odb checks/crossings.tcl $(CHECKS_TCL)
	rm -rf $(CHECKS_OUT)/crossings
	$(call corner_sessions,checks/crossings.tcl,$(CHECKS_STAGE),$(CHECKS_SDC),$(CHECKS_OUT)/crossings)
	$(call crossings_judge,$(CHECKS_OUT)/crossings,$(CHECKS_SDC)) --report $(CHECKS_OUT)/crossings.txt

# A false path from clk_samp to clk_half, added to the functional constraints, must fail the check
CROSSINGS_BAD_SDC := $(CHECKS_OUT)/crossings_bad.sdc
crossings-bad: $(FLOW_DIR)/$(CHECKS_BAD_STAGE).odb checks/crossings.tcl $(CHECKS_TCL)
	rm -rf $(CHECKS_OUT)/crossings_bad
	mkdir -p $(CHECKS_OUT)
	cat constraints/func.sdc tests/cases/crossings_bad/false_path.sdc > $(CROSSINGS_BAD_SDC)
	$(call corner_sessions,checks/crossings.tcl,$(CHECKS_BAD_STAGE),$(CROSSINGS_BAD_SDC),$(CHECKS_OUT)/crossings_bad)
	! $(call crossings_judge,$(CHECKS_OUT)/crossings_bad,$(CROSSINGS_BAD_SDC)) \
		> $(CHECKS_OUT)/crossings_bad.txt
	grep '^FAIL crossing clk_samp -> clk_half: false path at line ' $(CHECKS_OUT)/crossings_bad.txt
	@echo "crossings-bad: the crossing check failed on the false path"

# Insertion and spread of the clock trees, judged at the slow corner, recorded at the fast
clock_tree_judge = $(PYTHON) checks/clock_tree.py --graph $(1)/slow/graph.tsv \
	--sinks $(1)/slow/sinks.tsv --fast-sinks $(1)/fast/sinks.tsv

clock-tree: $(FLOW_DIR)/$(CHECKS_STAGE).odb checks/clock_tree.tcl $(CHECKS_TCL)
	rm -rf $(CHECKS_OUT)/clock_tree
	$(call corner_sessions,checks/clock_tree.tcl,$(CHECKS_STAGE),$(CHECKS_SDC),$(CHECKS_OUT)/clock_tree)
	$(call clock_tree_judge,$(CHECKS_OUT)/clock_tree) --report $(CHECKS_OUT)/clock_tree.txt

# A cap below the measured insertion must fail the check
clock-tree-cap-bad: clock-tree
	! $(call clock_tree_judge,$(CHECKS_OUT)/clock_tree) --insertion-cap clk_samp=300 \
		> $(CHECKS_OUT)/clock_tree_cap_bad.txt
	grep '^FAIL insertion clk_samp ' $(CHECKS_OUT)/clock_tree_cap_bad.txt
	@echo "clock-tree-cap-bad: the clock tree check failed on a cap below the measured insertion"

# The committed bad case, a gated register and an SRAM clock pin over their caps, needs no database
clock-tree-bad:
	mkdir -p $(CHECKS_OUT)
	! $(PYTHON) checks/clock_tree.py --graph tests/cases/clock_tree_cap_bad/graph.tsv \
		--sinks tests/cases/clock_tree_cap_bad/slow.tsv --fast-sinks tests/cases/clock_tree_cap_bad/fast.tsv \
		> $(CHECKS_OUT)/clock_tree_bad.txt
	grep '^FAIL insertion clk_samp ' $(CHECKS_OUT)/clock_tree_bad.txt
	grep '^FAIL insertion clk_half ' $(CHECKS_OUT)/clock_tree_bad.txt
	@echo "clock-tree-bad: the clock tree check failed on its committed bad case"
