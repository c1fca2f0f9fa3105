# Drava-TRG release 2.0 sign-off, the 1.25 GHz grade
include = ["signoff/drava_trg-2.0.limits.toml", "signoff/drava_trg.common.toml"]
design = "eco/rev2.0/design.json"
patience = 3

# Modes of the 1.25 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/func-2.0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift-2.0.sdc"]

[files]
synth = "build/rev2.0/synth/drava_trg.v"
def = "build/rev2.0/final/drava_trg.def"
gds = "build/rev2.0/final/drava_trg.gds"
