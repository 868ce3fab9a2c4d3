# OZONA-TRG release 1.2: release 1.1's function as a 1.25 GHz grade, laid out anew in
# release 1.0's die and pins. The same limits as release 1.0, release 1.1's patched RTL as
# the design at a clk_samp period of 0.8 ns, and the grade's own netlist and layout.
include = ["signoff/ozona_trg.limits.toml", "signoff/ozona_trg.common.toml"]
design = "designs/ozona_trg_1250.json"

# Decode table SRAM
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# Modes
# Scan shift runs at 100 MHz in either grade, so the grade shares the release's shift
# constraints.
[[mode]]
name = "func"
sdc = ["constraints/1250/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/grade/tree/build/flow/synth/ozona_trg.v"
def = "build/grade/tree/build/flow/final.def"
gds = "build/grade/tree/build/flow/final.gds"

# Against release 1.0's final layout: the top level takes either grade in the same place.
# Placement, macros and the clock tree are the grade's own.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Targets of the grade, derived in doc/implementation.rst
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
