# OZONA-TRG sign-off of the flat block, as implemented
include = ["signoff/ozona_trg.limits.toml", "signoff/ozona_trg.common.toml"]
design = "design.json"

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
synth = "build/flow/synth/ozona_trg.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
