# Hand-off views of the routed layout and the check of their timing abstract, included
# by the top Makefile after flow/flow.mk

VIEWS_DIR ?= build/views
VIEWS_WORK = $(VIEWS_DIR)-work
VIEWS_THREADS := 4
VIEWS_INPUTS := $(FLOW_DIR)/15_final.odb $(FLOW_DIR)/final.gds constraints/func.sdc constraints/shift.sdc \
	flow/settings.tcl flow/stage.tcl flow/views_layout.tcl flow/views_liberty.tcl flow/views_latency.tcl \
	flow/views_latency.py

.PHONY: views latency-table abstract-check abstract-check-bad

# One router session: $(call views_session,SCRIPT,LOG,SETTINGS)
views_session = VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_THREADS=$(VIEWS_THREADS) $(3) \
	$(call route_stage,$(1)) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# Two sessions side by side, and no more; each logs to FOLDER/NAME.log:
# $(call views_pair,SCRIPT,FOLDER,NAME,SETTINGS,NAME,SETTINGS)
views_pair = ( $(call views_session,$(1),$(2)/$(3).log,$(4)) ) & first=$$!; \
	( $(call views_session,$(1),$(2)/$(5).log,$(6)) ) & second=$$!; \
	failed=0; wait $$first || failed=1; wait $$second || failed=1; test $$failed = 0

views_mode = VIEW_MODE=$(1) VIEW_CORNER=$$corner

# GDS, LEF, netlist, parasitics, Liberty at SS and FF, constraints by mode, clock insertion.
# The Liberty views are written from constraints without set_driving_cell, because the
# model would otherwise count the port driver into every arc.
views: $(VIEWS_WORK)/views.done

$(VIEWS_WORK)/views.done: $(VIEWS_INPUTS)
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/ozona_trg.gds
	$(call views_session,flow/views_layout.tcl,$(VIEWS_WORK)/layout.log)
	sed '/^[[:space:]]*set_driving_cell/d' constraints/func.sdc > $(VIEWS_WORK)/func_undriven.sdc
	$(call views_pair,flow/views_liberty.tcl,$(VIEWS_WORK),liberty_ss,VIEW_CORNER=ss,liberty_ff,VIEW_CORNER=ff)
	for corner in ss ff; do \
		$(call views_pair,flow/views_latency.tcl,$(VIEWS_WORK),func_$$corner,$(call views_mode,func),shift_$$corner,$(call views_mode,shift)) \
			|| exit 1; \
	done
	python3 flow/views_latency.py --work $(VIEWS_WORK) \
		--tsv $(VIEWS_DIR)/ozona_trg_latency.tsv --rst $(VIEWS_DIR)/ozona_trg_latency.rst
	ls -l $(VIEWS_DIR)
	touch $@

# Latency table of the integration notes
latency-table: $(VIEWS_WORK)/views.done
	cp $(VIEWS_DIR)/ozona_trg_latency.rst doc/latency.inc.rst

# Timing abstract against the flat block
# The flat block with its extracted parasitics and the Liberty view in a wrapper are timed
# under the functional constraints, setup at SS and hold at FF, and their boundary slacks
# are compared interface by interface.
ABSTRACT_DIR = $(VIEWS_WORK)/abstract
# Largest residual, in ps, once the flat block's reconvergence credit is taken off. The
# flat reference registers lie within a picosecond or so of the mean arrival that the
# wrapper counts from, and a lost derate or latency moves a slack by 8 ps or more.
ABSTRACT_LIMIT := 3
ABSTRACT_BAD_LATENCY := tests/cases/abstract_bad/latency.tsv

abstract_flat = ABSTRACT_SIDE=flat ABSTRACT_CORNER=$(1) ABSTRACT_DIR=$(ABSTRACT_DIR)/flat_$(1)

$(ABSTRACT_DIR)/flat.done: $(VIEWS_WORK)/views.done checks/abstract_timing.tcl
	rm -rf $(ABSTRACT_DIR)
	mkdir -p $(ABSTRACT_DIR)
	$(call views_pair,checks/abstract_timing.tcl,$(ABSTRACT_DIR),flat_ss,$(call abstract_flat,ss),flat_ff,$(call abstract_flat,ff))
	touch $@

# Wrapper timing of the view with a latency table: $(call abstract_model,FOLDER,LATENCY_TABLE)
define abstract_model
	rm -rf $(1)
	python3 checks/abstract_check.py wrapper --views $(VIEWS_DIR) --latency $(2) --flat $(ABSTRACT_DIR) --out $(1)
	$(call views_pair,checks/abstract_timing.tcl,$(1),ss,$(call abstract_settings,$(1),ss),ff,$(call abstract_settings,$(1),ff))
endef
abstract_settings = ABSTRACT_SIDE=model ABSTRACT_CORNER=$(2) ABSTRACT_DIR=$(1)/$(2) \
	ABSTRACT_LIBERTY=$(VIEWS_DIR)/ozona_trg_$(2).lib ABSTRACT_NETLIST=$(1)/wrapper.v ABSTRACT_SDC=$(1)/wrapper_$(2).sdc \
	ABSTRACT_PAIRS=$(ABSTRACT_DIR)/flat_$(2)/slacks.tsv

abstract-check: $(ABSTRACT_DIR)/flat.done checks/abstract_check.py
	$(call abstract_model,$(ABSTRACT_DIR)/views,$(VIEWS_DIR)/ozona_trg_latency.tsv)
	python3 checks/abstract_check.py compare --flat $(ABSTRACT_DIR) --model $(ABSTRACT_DIR)/views \
		--limit $(ABSTRACT_LIMIT) --report $(ABSTRACT_DIR)/views/report.txt

# The comparison must fail on a latency table without the clk_qtr latencies, on every
# clk_qtr interface
abstract-check-bad: $(ABSTRACT_DIR)/flat.done checks/abstract_check.py $(ABSTRACT_BAD_LATENCY)
	$(call abstract_model,$(ABSTRACT_DIR)/bad,$(ABSTRACT_BAD_LATENCY))
	! python3 checks/abstract_check.py compare --flat $(ABSTRACT_DIR) --model $(ABSTRACT_DIR)/bad \
		--limit $(ABSTRACT_LIMIT) --report $(ABSTRACT_DIR)/bad/report.txt > /dev/null
	cat $(ABSTRACT_DIR)/bad/report.txt
	for interface in trigger record_out record_ready; do \
		for check in setup hold; do \
			grep -Eq "^FAIL $$check +$$interface " $(ABSTRACT_DIR)/bad/report.txt || exit 1; \
		done; \
	done
	@echo "abstract-check-bad: the comparison failed on the view without the clk_qtr latencies"
