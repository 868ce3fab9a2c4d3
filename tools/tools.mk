# Command lines of synthesis, the router, the simulator and the equivalence checker.
# The flow's make files call these by function; nothing outside tools/ names a tool.

TOOL_THREADS := 8
KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(KIT_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
# The decode table's SRAM, which a derivative names on the command line
RECORD_MACRO ?= fakeram_256x64
KIT_MACRO_LIBS := $(KIT_LIBS)/fakeregfile_128x64.lib $(KIT_LIBS)/$(RECORD_MACRO).lib

# Synthesis: $(call synthesize,OUTPUT_FOLDER,SDC,RTL_FILES)
synthesize = RECORD_MACRO=$(RECORD_MACRO) gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3)

# Router: $(call route_stage,SCRIPT) runs one layout stage from the project's root
route_stage = laypnr -exit $(1)

# Names in the constraints that matched nothing, as the router's timer reports them.
# $(call router_names_found,LOG) fails when the log holds one.
router_names_found = ! grep -E '^\[WARNING STA-[0-9]+\] .*( not found\.| does nothing: )' $(1)

# Simulator: $(call simulate,FILE_LIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# Simulator in four states with the kit's cell models, whose specify blocks are left out:
# $(call simulate_cells,FILE_LIST,TOP,SEED)
SIM_THREADS := 4
simulate_cells = poppy sim -f $(1) --top $(2) --seed $(3) -nospecify --threads $(SIM_THREADS)

# Equivalence: reference from the RTL without the scan outputs, then the proof in FOLDER,
# whose inputs lie in FOLDER/in (the checker refuses links and inputs beside its job).
# $(call equivalence_reference,FOLDER,RTL_FILES)
equivalence_reference = gatesyn ref --top ozona_trg $(foreach lib,$(KIT_SLOW_LIBS) $(KIT_MACRO_LIBS),--lib $(lib)) \
	--remove-port scan_out \
	--findings $(1)/in/findings.txt -o $(1)/in/ref.v $(2)
# $(call equivalence_job,FOLDER) writes FOLDER/job.yaml from the template
equivalence_job = sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(KIT_SLOW_LIBS) $(KIT_MACRO_LIBS)))|' \
	tools/equiv_job.yaml > $(1)/job.yaml
# $(call equivalence_check,FOLDER)
equivalence_check = cd $$(realpath $(1)) && eqcheck --config job.yaml

comma := ,
space := $(empty) $(empty)

# GDS merge in KLayout: $(call gds_merge,DEF,GDS), with the file lists of flow/flow.mk
gds_merge = klayout -zz -rd tech_file=$(GDS_TECH) -rd def_file=$(1) -rd out_file=$(2) \
	-rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	-r flow/gds_merge.py
