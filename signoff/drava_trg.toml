# Drava-TRG release 1.0 sign-off
include = ["signoff/drava_trg.limits.toml", "signoff/drava_trg.common.toml"]
design = "design.json"
patience = 3

# Modes of the 1.0 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/synth/drava_trg.v"
def = "build/final/drava_trg.def"
gds = "build/final/drava_trg.gds"
