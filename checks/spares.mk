# Spare cells of the final layout: their check, its failing cases and the table of the
# integration notes

SPARE_RECORD = $(FLOW_DIR)/spares.tsv
SPARE_DIR = $(FLOW_DIR)/checks/spares
SPARE_BAD_CASE ?= tests/cases/spare_cells_bad
SPARE_PATCH_CASE ?= tests/cases/spare_cells_patch_bad
# Patch table of a metal-only ECO on the final layout, naming the spares it uses
SPARE_PATCH ?=
SPARE_CHECK = $(PYTHON) checks/spare_cells.py --def $(FLOW_DIR)/final.def --netlist $(FLOW_DIR)/final.v \
	--record $(SPARE_RECORD) $(if $(SPARE_PATCH),--patch $(SPARE_PATCH))
# Spare flop whose SE is put on scan_en and whose SI is put on a chain in the faulty copies
SPARE_BAD_FLOP ?= spare_c0r0_sdfhx1_0

.PHONY: spare-check spare-check-bad spare-check-patch-bad spare-table spare-scan-bad

spare-check: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v
	mkdir -p $(SPARE_DIR)
	$(SPARE_CHECK) | tee $(SPARE_DIR)/report.txt

spare-table: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v
	mkdir -p $(SPARE_DIR) doc
	$(SPARE_CHECK) --table doc/spares.inc.rst > $(SPARE_DIR)/table.log || { cat $(SPARE_DIR)/table.log; exit 1; }
	grep -q '^All ' doc/spares.inc.rst

# The committed case: two groups, one spare removed, one moved, an input on a functional
# net, an output driving a register and a flop's SE on scan_en
spare-check-bad:
	mkdir -p $(SPARE_DIR)
	! $(PYTHON) checks/spare_cells.py --def $(SPARE_BAD_CASE)/cells.def --netlist $(SPARE_BAD_CASE)/netlist.v \
		--record $(SPARE_BAD_CASE)/spares.tsv --settings $(SPARE_BAD_CASE)/settings.tcl > $(SPARE_DIR)/bad.txt
	grep '^FAIL spare placement: 2 faults' $(SPARE_DIR)/bad.txt
	grep '^FAIL spare inputs: ' $(SPARE_DIR)/bad.txt
	grep '^FAIL spare outputs: ' $(SPARE_DIR)/bad.txt
	grep '^FAIL spare flops: ' $(SPARE_DIR)/bad.txt
	@echo "spare-check-bad: the spare cell check failed on its committed case"

# The committed patch table case: the layout of three used spares passes with its own table
# and fails with a table that gives one of them another net, leaves one out and names a
# pin its cell lacks
spare_patch_case = $(PYTHON) checks/spare_cells.py --def $(SPARE_PATCH_CASE)/cells.def \
	--netlist $(SPARE_PATCH_CASE)/netlist.v --record $(SPARE_PATCH_CASE)/spares.tsv \
	--settings $(SPARE_PATCH_CASE)/settings.tcl --patch $(SPARE_PATCH_CASE)/$(1)
spare-check-patch-bad:
	mkdir -p $(SPARE_DIR)
	$(call spare_patch_case,patch.tsv) > $(SPARE_DIR)/patch_good.txt || { cat $(SPARE_DIR)/patch_good.txt; exit 1; }
	grep '^PASS used spares: 3 spares' $(SPARE_DIR)/patch_good.txt
	! grep '^FAIL' $(SPARE_DIR)/patch_good.txt
	! $(call spare_patch_case,patch_bad.tsv) > $(SPARE_DIR)/patch_bad.txt
	grep '^FAIL used spares: ' $(SPARE_DIR)/patch_bad.txt
	grep 'spare_c0r0_nand2x1_0/B is on _026086_, the patch table gives eco_d_inverted' $(SPARE_DIR)/patch_bad.txt
	grep '^FAIL spare inputs: ' $(SPARE_DIR)/patch_bad.txt
	grep 'spare_c0r0_invx2_0/A is on functional net _026086_' $(SPARE_DIR)/patch_bad.txt
	grep '^FAIL spare patch: ' $(SPARE_DIR)/patch_bad.txt
	grep 'spare_c0r0_sdfhx1_1 has no pin Q' $(SPARE_DIR)/patch_bad.txt
	@echo "spare-check-patch-bad: the spare cell check passed on the case with its own patch table and failed with the faulty one"

# The floorplan check on a placed DEF, and the scan check on the final netlist, with a spare
# flop's SE on scan_en and, in the DEF, its SI on the first chain as well
SPARE_SCAN_DIR = $(SCAN_DIR)/shift_spare
spare-scan-bad: $(FLOW_DIR)/9_place.def $(SCAN_NETLIST)
	mkdir -p $(SPARE_DIR)
	sed -E -e 's/ \( $(SPARE_BAD_FLOP) (SE|SI) \)//g' \
		-e 's/^( *- scan_en \( PIN scan_en \))/\1 ( $(SPARE_BAD_FLOP) SE )/' \
		-e 's/^( *- scan_in\[0\] \( PIN scan_in\[0\] \))/\1 ( $(SPARE_BAD_FLOP) SI )/' \
		$(FLOW_DIR)/9_place.def > $(SPARE_DIR)/9_place_bad.def
	! $(PYTHON) checks/floorplan_check.py --def $(SPARE_DIR)/9_place_bad.def > $(SPARE_DIR)/floorplan_bad.txt
	grep '^FAIL scan chains' $(SPARE_DIR)/floorplan_bad.txt
	grep 'spare flop $(SPARE_BAD_FLOP) has SE on scan_en net' $(SPARE_DIR)/floorplan_bad.txt
	grep 'spare flop $(SPARE_BAD_FLOP) has SI on a chain net' $(SPARE_DIR)/floorplan_bad.txt
	rm -rf $(SPARE_SCAN_DIR)
	mkdir -p $(SPARE_SCAN_DIR)
	$(PYTHON) checks/scan_shift.py break --fault spare --netlist $(SCAN_NETLIST) --out $(SPARE_SCAN_DIR)/netlist.v
	$(call scan_shift_run,$(SPARE_SCAN_DIR)/netlist.v,$(SPARE_SCAN_DIR))
	! $(PYTHON) checks/scan_shift.py judge --out $(SPARE_SCAN_DIR) --log $(SPARE_SCAN_DIR)/sim.log \
		> $(SPARE_SCAN_DIR)/report.txt
	grep '^FAIL spare flop $(SPARE_BAD_FLOP) has SE on the scan_en net' $(SPARE_SCAN_DIR)/report.txt
	@echo "spare-scan-bad: the floorplan and scan checks failed on the spare flop tied into scan"
