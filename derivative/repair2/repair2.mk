# Release 2.4: release 2.3 with four more RTL defects repaired, laid out anew in release
# 2.0's die, pins and macro places by release 2.2's flow with release 2.3's ECO stage.
# Included by the top Makefile after derivative/repair/repair.mk.
#
# Every w24-NAME target is release 2.2's w22-NAME, run in a make of its own on the copy in
# build/w24, whose RTL is release 2.1's with the three later patches applied and whose
# sign-off configuration is release 2.4's. The unit benches of the repairs stand in
# derivative/repair2/unit.

W24_DIR := build/w24
W24_TREE := $(W24_DIR)/tree
W24_CONFIG := signoff/ozona_trg_w128_fix2.toml
W24_PATCH := $(W23_PATCH) derivative/repair2/rtl.patch
W24_STAGES := $(W23_STAGES)
W24_SETTINGS := $(W22_SETTINGS) derivative/repair2/settings.tcl
# Release 2.3's mutants, each replaced by the one of the same name in tests/cases/mutants_w24
# where the repairs changed the lines it mutates
W24_MUTANTS_OWN := $(wildcard tests/cases/mutants_w24/*.patch)
W24_MUTANTS := $(sort $(filter-out $(addprefix %/,$(notdir $(W24_MUTANTS_OWN))),$(W23_MUTANTS)) $(W24_MUTANTS_OWN))
w24_make = $(MAKE) --no-print-directory W22_DIR=$(W24_DIR) W22_PATCH="$(W24_PATCH)" W22_CONFIG=$(W24_CONFIG) \
	W22_RELEASE=2.4 W22_ROW=w24 W22_UNIT_MISSES=derivative/repair/unit_misses.txt W22_MUTANTS="$(W24_MUTANTS)" \
	W22_STAGES="$(W24_STAGES)" W22_SETTINGS="$(W24_SETTINGS)"

# Only the top make takes these rules; the makes of the release copies read this file too.
ifeq ($(W22_DIR),build/w22)

.PHONY: w24 w24-repair-benches w24-repair-benches-before

w24: w24-signoff

W24_REPAIR_OUT ?= $(W24_DIR)/repair_benches

# The unit benches of the repairs: each passes on release 2.4's RTL and fails on release
# 2.3's with a FAIL line of its own.
w24-repair-benches: unit-lists
	$(MAKE) --no-print-directory $(W24_TREE)/ready
	$(call repair_run,$(W24_TREE)/rtl,$(W24_REPAIR_OUT)/after,pass,derivative/repair2/unit)

w24-repair-benches-before: unit-lists
	$(MAKE) --no-print-directory $(W23_TREE)/ready
	$(call repair_run,$(W23_TREE)/rtl,$(W24_REPAIR_OUT)/before,fail,derivative/repair2/unit)

$(W24_TREE)/ready: $(W22_TREE)/ready flow_always
	$(w24_make) $@

w24-%: $(W22_TREE)/ready
	$(w24_make) w22-$*

endif
