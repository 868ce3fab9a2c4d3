# Benches of release 2.2's clock gates, included by derivative/power/power.mk: two in test
# mode, and the event queue's gated entries at a full queue

W22_GATE_SEED := 1
W22_GATE_BENCHES := clock_gates registers_test_mode queue_entries

# The benches on an RTL folder: $(call w22_gate_benches,RTL_FOLDER,OUT_FOLDER) leaves
# OUT_FOLDER/BENCH.log of each bench and OUT_FOLDER/summary.txt, and fails unless all pass.
# The register block's list is cut from the chip's, so that both take the same cell models.
w22_gate_benches = rm -rf $(2) && mkdir -p $(2) && \
	$(call w21_files,$(1),$(2)/clock_gates.f) && \
	sed -i '\|/tb/ozona_tb\.sv$$|d' $(2)/clock_gates.f && \
	grep -E '/ozona_(pkg|clock_gate|registers)\.sv$$|/L_[^/]*\.v$$' $(2)/clock_gates.f > $(2)/registers_test_mode.f && \
	cp $(2)/clock_gates.f $(2)/queue_entries.f && \
	for bench in $(W22_GATE_BENCHES); do echo derivative/power/unit/$${bench}_tb.sv >> $(2)/$$bench.f || exit 1; done && \
	failed=0; \
	for bench in $(W22_GATE_BENCHES); do \
		log=$(2)/$$bench.log; status=0; \
		$(call simulate,$(2)/$$bench.f,$${bench}_tb,$(W22_GATE_SEED)) > $$log 2>&1 || status=$$?; \
		if [ $$status = 0 ] && grep -qx "$${bench}_tb PASS" $$log && ! grep -q -E '^FAIL |^$(SIM_ERROR_PREFIX)' $$log; then \
			result=PASS; \
		elif grep -q -E "^$${bench}_tb (PASS|FAIL)" $$log; then \
			result="FAIL: $$(grep -m1 -E '^FAIL |^$(SIM_ERROR_PREFIX)' $$log | cut -c1-160)"; failed=1; \
		else \
			result="NO RESULT: $$(tail -1 $$log | cut -c1-160)"; failed=1; \
		fi; \
		echo "$${bench}_tb $$result (exit $$status)" >> $(2)/summary.txt; \
	done; \
	cat $(2)/summary.txt; \
	test $$failed = 0

W22_GATE_RTL ?= $(W22_TREE)/rtl
W22_GATE_OUT ?= $(W22_DIR)/gate_benches

.PHONY: w22-gate-benches

w22-gate-benches: $(W22_TREE)/ready unit-lists
	$(call w22_gate_benches,$(W22_GATE_RTL),$(W22_GATE_OUT))
