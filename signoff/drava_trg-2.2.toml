# Drava-TRG release 2.2 sign-off, the 1.25 GHz grade
include = ["signoff/drava_trg-2.0.limits.toml", "signoff/drava_trg.common.toml"]
design = "eco/rev2.2/design.json"
patience = 3

# Modes of the 1.25 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/func-2.0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift-2.0.sdc"]

[files]
synth = "build/rev2.2/synth/drava_trg.v"
def = "build/rev2.2/final/drava_trg.def"
gds = "build/rev2.2/final/drava_trg.gds"

# Drop-in replacement for the 2.1 layout, which kept the ports, pins and outline of 2.0
[frozen]
start = "build/rev2.0/final/drava_trg.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.2 replaces the 2.1 block in the chip, and 2.1 kept the ports, pin shapes, pin order and outline of 2.0, so they stay those of 2.0; cells, wiring and the scan order are new"
