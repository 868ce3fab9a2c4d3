# OZONA-TRG release 2.1: DESKEW_STATUS's sticky bits made write-1-to-clear, as a metal-only
# ECO on release 2.0's routed database through its spare cells. Release 2.0's limits and
# macros, the patched RTL as the design, its synthesis as the equivalence reference, and
# the ECO'd netlist and layout.
include = ["signoff/ozona_trg_w128.limits.toml", "signoff/ozona_trg.common.toml"]
design = "designs/ozona_trg_w128_eco.json"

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
synth = "build/w21/tree/build/flow/synth/ozona_trg.v"
def = "build/w21/tree/build/flow/final.def"
gds = "build/w21/tree/build/flow/final.gds"

# Against release 2.0's final layout. Every cell, its place and orientation, fill
# included, is kept, and so are the wires and vias from M6 up: the changed nets are
# routed on M5 and below.
[frozen]
start = "build/w128/tree/build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]

# Targets of release 2.1, those of release 2.0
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
