# Release 2.2's own flow targets, included by derivative/power/power.mk

.PHONY: w22-estimate

# Power estimate before routing, at TT: make w22-estimate [STAGE=11_repair]
# The stage's netlist runs the workload test with the cell models, and its dump of the
# design's nets gives the activity for the estimate on the stage's database.
STAGE ?= 11_repair
W22_ESTIMATE := $(W22_DIR)/estimate
W22_ESTIMATE_RUN := $(W22_ESTIMATE)/$(STAGE)
W22_ESTIMATE_MODELS := macros/fakeregfile_128x64.sv macros/$(W128_RECORD_MACRO).sv
W22_ESTIMATE_BENCH := $(W21_TREE)/tb/ozona_tb.sv derivative/power/activity_dump.sv
W22_ESTIMATE_SCRIPTS := derivative/power/estimate_netlist.tcl derivative/power/estimate.tcl

w22-estimate: $(W21_TREE)/ready $(W22_TREE)/ready $(W22_ESTIMATE_SCRIPTS) derivative/power/activity_dump.sv
	@test -f $(W22_FLOW)/$(STAGE).odb || { echo "no $(W22_FLOW)/$(STAGE).odb: run its stage first"; exit 1; }
	rm -rf $(W22_ESTIMATE_RUN) $(W22_ESTIMATE)/$(STAGE).txt
	mkdir -p $(W22_ESTIMATE_RUN)

# Netlist
	cd $(W22_TREE) && FLOW_STAGE=$(STAGE) ESTIMATE_NETLIST=$(CURDIR)/$(W22_ESTIMATE_RUN)/netlist.v \
		$(call route_stage,derivative/power/estimate_netlist.tcl) > $(CURDIR)/$(W22_ESTIMATE_RUN)/netlist.log 2>&1 \
		|| { tail -30 $(W22_ESTIMATE_RUN)/netlist.log; exit 1; }

# Cell models
# The run-time copies of the scan check, with every flop and latch starting at 0: from
# X, the gates keep the synchronous resets of the hclk domain unknown, where the RTL's
# if statements resolve them.
	$(PYTHON) -c 'import sys; sys.path.insert(0, "checks"); import scan_shift; scan_shift.model_copies(sys.argv[1])' \
		$(W22_ESTIMATE_RUN)/cells
	for model in $(W22_ESTIMATE_RUN)/cells/*.v; do \
		awk '/^primitive/ { state = 0 } /^[ \t]*reg q;/ { state = 1 } \
			/^[ \t]*table/ && state { print "\tinitial q = 1'\''b0;"; state = 0 } { print }' $$model > $$model.new \
			&& mv $$model.new $$model || exit 1; \
	done
	grep -q "initial q = 1'b0;" $(W22_ESTIMATE_RUN)/cells/L_asap7sc7p5t_INVBUF_RVT_TT_201020.v

# Workload
	{ ls $(W22_ESTIMATE_RUN)/cells/*.v; echo $(W22_ESTIMATE_MODELS) $(W22_ESTIMATE_RUN)/netlist.v $(W22_ESTIMATE_BENCH) | tr ' ' '\n'; } \
		> $(W22_ESTIMATE_RUN)/files.f
	timeout $(SIM_TIMEOUT) $(call simulate_cells,$(W22_ESTIMATE_RUN)/files.f,ozona_tb,1) +test=workload \
		+period_ns=$(W128_PERIOD_NS) +vcd=$(W22_ESTIMATE_RUN)/activity.vcd > $(W22_ESTIMATE_RUN)/sim.log 2>&1 \
		|| { tail -30 $(W22_ESTIMATE_RUN)/sim.log; exit 1; }
	grep -qx 'BENCH PASS' $(W22_ESTIMATE_RUN)/sim.log || { tail -30 $(W22_ESTIMATE_RUN)/sim.log; exit 1; }
	! grep -m5 '^$(SIM_ERROR_PREFIX)' $(W22_ESTIMATE_RUN)/sim.log
	grep '^FIGURE' $(W22_ESTIMATE_RUN)/sim.log

# Estimate
	cd $(W22_TREE) && FLOW_STAGE=$(STAGE) ESTIMATE_VCD=$(CURDIR)/$(W22_ESTIMATE_RUN)/activity.vcd \
		ESTIMATE_OUT=$(CURDIR)/$(W22_ESTIMATE)/$(STAGE).txt $(call route_stage,derivative/power/estimate.tcl) \
		> $(CURDIR)/$(W22_ESTIMATE_RUN)/estimate.log 2>&1 || { tail -30 $(W22_ESTIMATE_RUN)/estimate.log; exit 1; }
	rm $(W22_ESTIMATE_RUN)/activity.vcd
	head -10 $(W22_ESTIMATE)/$(STAGE).txt
