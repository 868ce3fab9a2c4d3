# OZONA-TRG release 1.1: the event queue overflow status, as a functional ECO on
# release 1.0's routed database. The same limits as release 1.0, the patched RTL as the
# design, and the ECO'd netlist and layout as its files.
include = ["signoff/ozona_trg.limits.toml", "signoff/ozona_trg.common.toml"]
design = "designs/ozona_trg_eco.json"

# Decode table SRAM
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/eco/tree/build/flow/synth/ozona_trg.v"
def = "build/eco/tree/build/flow/final.def"
gds = "build/eco/tree/build/flow/final.gds"

# Against release 1.0's final layout. Under except are the three new overflow flops, which
# join existing leaves of the clk_half tree, and the 68 gates of the old cones that the
# netlist patch leaves without a load and removes (build/eco/reports/cones.txt, "Instances
# swept"). No other release 1.0 cell may move or go, and the tree keeps every other sink.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_deskew.g_trio[0].u_queue.overflow$_DFFE_PP_", "u_deskew.g_trio[1].u_queue.overflow$_DFFE_PP_",
    "u_deskew.g_trio[2].u_queue.overflow$_DFFE_PP_",
    "_074002_", "_080302_", "_083061_", "_083388_", "_083508_", "_083511_",
    "_083526_", "_083663_", "_083664_", "_083665_", "_083760_", "_083761_",
    "_085609_", "_088960_", "_089254_", "_089290_", "_089303_", "_089305_",
    "_089350_", "_089351_", "_089352_", "_089353_", "_089964_", "_090122_",
    "_091669_", "_093031_", "_095647_", "_095729_", "_095730_", "_095731_",
    "_095732_", "_095733_", "_095735_", "_095736_", "_095877_", "_095878_",
    "_095882_", "_096423_", "_096424_", "_096425_", "_096426_", "_096427_",
    "_096429_", "_096430_", "_096431_", "_096432_", "_096433_", "_096453_",
    "_096454_", "_096462_", "_096463_", "_096464_", "_096471_", "_096986_",
    "_096987_", "_096988_", "_096989_", "_096990_", "_096991_", "_096992_",
    "_096993_", "_097050_", "_097269_", "_097270_", "rebuffer1068", "remap4209",
    "remap4321", "remap4322",
]
reason = "the three overflow flops are new sinks of the clk_half tree, and the 68 gates that the netlist patch leaves without a load are removed"

# Targets of the ECO, derived in doc/implementation.rst
# 226 cells from the netlist patch and up to 24 buffers of repair; the 68 gates that it
# leaves without a load; no release 1.0 cell moves; 1.5 times the 551 nets that the patch
# touches, for the neighbours that detailed routing rewires (doc/implementation.rst).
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
max = 826
