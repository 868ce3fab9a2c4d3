# Release 2.3: release 2.2 with five RTL defects repaired, laid out anew in release 2.0's
# die, pins and macro places by release 2.2's flow. Included by the top Makefile after
# derivative/power/power.mk.
#
# Every w23-NAME target is release 2.2's w22-NAME, run in a make of its own on the copy in
# build/w23, whose RTL is release 2.1's with both patches applied and whose sign-off
# configuration is release 2.3's. Its ECO stage is derivative/repair/eco.tcl, which also
# repairs the slew of the nets that are constant in each mode. The testbench, model and
# cases are release 2.1's, and the unit benches of the repairs stand in
# derivative/repair/unit.

W23_DIR := build/w23
W23_TREE := $(W23_DIR)/tree
W23_CONFIG := signoff/ozona_trg_w128_fix.toml
W23_PATCH := derivative/power/rtl.patch derivative/repair/rtl.patch
W23_STAGES := derivative/power/cts.tcl derivative/power/repair.tcl derivative/repair/eco.tcl
# Release 2.2's mutants of the gating, each replaced by the one of the same name in
# tests/cases/mutants_w23 where the repairs changed the lines it mutates
W23_MUTANTS_OWN := $(wildcard tests/cases/mutants_w23/*.patch)
W23_MUTANTS := $(sort $(filter-out $(addprefix tests/cases/mutants_w22/,$(notdir $(W23_MUTANTS_OWN))), \
	$(wildcard tests/cases/mutants_w22/*.patch)) $(W23_MUTANTS_OWN))
w23_make = $(MAKE) --no-print-directory W22_DIR=$(W23_DIR) W22_PATCH="$(W23_PATCH)" W22_CONFIG=$(W23_CONFIG) \
	W22_RELEASE=2.3 W22_ROW=w23 W22_UNIT_MISSES=derivative/repair/unit_misses.txt W22_MUTANTS="$(W23_MUTANTS)" \
	W22_STAGES="$(W23_STAGES)"

REPAIR_SEED := 1

# $(call repair_run,RTL_FOLDER,OUT_FOLDER,EXPECTED,BENCH_FOLDER[,PLUSARGS]) with EXPECTED pass or fail
repair_run = rm -rf $(2) && mkdir -p $(2) && \
	benches="$(sort $(basename $(notdir $(wildcard $(4)/*_tb.sv))))" && \
	test -n "$$benches" && \
	$(call w21_files,$(1),$(2)/design.f) && \
	sed -i '\|/tb/ozona_tb\.sv$$|d' $(2)/design.f && \
	wrong=0; \
	for bench in $$benches; do \
		log=$(2)/$$bench.log; status=0; \
		{ cat $(2)/design.f; echo $(4)/$$bench.sv; } > $(2)/$$bench.f; \
		timeout $(SIM_TIMEOUT) $(call simulate,$(2)/$$bench.f,$$bench,$(REPAIR_SEED)) $(5) > $$log 2>&1 || status=$$?; \
		if [ $$status = 0 ] && grep -qx "$$bench PASS" $$log && ! grep -q -E '^FAIL |^$(SIM_ERROR_PREFIX)' $$log; then \
			result=pass; \
		elif grep -q '^FAIL ' $$log; then \
			result=fail; \
		else \
			result="no result"; \
		fi; \
		echo "$$bench $$result (exit $$status) $$(grep -m1 '^FAIL ' $$log | cut -c1-140)" >> $(2)/summary.txt; \
		[ "$$result" = $(3) ] || wrong=1; \
	done; \
	cat $(2)/summary.txt; \
	test $$wrong = 0

# The make of release 2.3's copy reads this file too, and takes none of its rules.
ifneq ($(W22_DIR),$(W23_DIR))

.PHONY: w23 w23-repair-benches w23-repair-benches-before

w23: w23-signoff

# The unit benches of the repairs: on release 2.3's RTL each passes, and on release 2.2's
# each fails, with a FAIL line of its own rather than a crash or a time-out.
W23_REPAIR_OUT ?= $(W23_DIR)/repair_benches

w23-repair-benches: unit-lists
	$(MAKE) --no-print-directory $(W23_TREE)/ready
	$(call repair_run,$(W23_TREE)/rtl,$(W23_REPAIR_OUT)/after,pass,derivative/repair/unit)

w23-repair-benches-before: $(W22_TREE)/ready unit-lists
	$(call repair_run,$(W22_TREE)/rtl,$(W23_REPAIR_OUT)/before,fail,derivative/repair/unit)

$(W23_TREE)/ready: $(W22_TREE)/ready flow_always
	$(w23_make) $@

w23-%: $(W22_TREE)/ready
	$(w23_make) w22-$*

endif
