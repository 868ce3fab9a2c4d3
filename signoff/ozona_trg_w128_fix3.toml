# OZONA-TRG release 2.5: release 2.4 with the lane merge repaired, laid out anew in release
# 2.0's die, pins and macro places at a clk_samp period of 0.8 ns. Release 2.0's limits and
# macros, release 2.5's RTL as the design, and its own netlist and layout.
include = ["signoff/ozona_trg_w128.limits.toml", "signoff/ozona_trg.common.toml"]
design = "designs/ozona_trg_w128_fix3.json"

# Decode table SRAM
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/w128/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/w128/shift.sdc"]

[files]
synth = "build/w25/tree/build/flow/synth/ozona_trg.v"
def = "build/w25/tree/build/flow/final.def"
gds = "build/w25/tree/build/flow/final.gds"

# Against release 2.0's final layout: the same die, pins and pin order. Placement, clock
# tree and spare cells are release 2.5's own.
[frozen]
start = "build/w128/tree/build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Targets of release 2.5: release 2.4's, release 2.0's and the workload power at TT
[[goal]]
figure = "period_ns"
max = 0.8

# 20 GS/s at 4.25 samples per UI
[[goal]]
figure = "bench_decoded_gsym_s"
min = 4.70

# One record per clk_qtr cycle while rec_ready is high
[[goal]]
figure = "bench_stream_gap_cycles"
max = 0

[[goal]]
figure = "power_mw"
max = 48.0

# Power of the standard cells alone, recorded with no bound
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
