# OZONA-TRG release 1.1: the event queue overflow status, as a functional ECO on
# release 1.0's routed database. The same limits as release 1.0, the patched RTL as the
# design, and the ECO'd netlist and layout as its files.
include = ["signoff/ozona_trg.limits.toml", "signoff/ozona_trg.common.toml"]
design = "designs/ozona_trg_eco.json"

[files]
synth = "build/eco/tree/build/flow/synth/ozona_trg.v"
def = "build/eco/tree/build/flow/final.def"
gds = "build/eco/tree/build/flow/final.gds"

# Against release 1.0's final layout
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = []
reason = ""

# Targets of the ECO, derived in doc/implementation.rst
# 226 cells from the netlist patch and up to 24 buffers of repair; the 68 gates that it
# leaves without a load; no release 1.0 cell moves; the 242 nets whose pins change, the 226
# new nets and a tenth more for repair.
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 68

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 515
