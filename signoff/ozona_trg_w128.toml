# OZONA-TRG release 2.0: the 1.25 GHz grade with the decode table in two 256x128 SRAMs and
# spare cells, laid out anew in release 1.0's die and pins. Its own limits (release 1.0's,
# with the SRAM power of its macro set), release 1.1's patched RTL with the memory patch
# as the design at a clk_samp period of 0.8 ns, and the derivative's own netlist and layout.
include = ["signoff/ozona_trg_w128.limits.toml", "signoff/ozona_trg.common.toml"]
design = "designs/ozona_trg_w128.json"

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
synth = "build/w128/tree/build/flow/synth/ozona_trg.v"
def = "build/w128/tree/build/flow/final.def"
gds = "build/w128/tree/build/flow/final.gds"

# Against release 1.0's final layout: the top level takes any release in the same place.
# Placement, macros, spare cells and the clock tree are the derivative's own. The start is
# that layout's DEF without its four 256x64 SRAMs (derivative/derivative.mk), since the
# check reads it with this configuration's macro views, which lack the 256x64.
[frozen]
start = "build/w128/release-1.0-start.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Targets of the derivative, derived in doc/implementation.rst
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
