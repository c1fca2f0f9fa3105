# Drava-TRG release 1.2 sign-off, the 1.0 GHz grade
include = ["signoff/drava_trg.limits.toml", "signoff/drava_trg.common.toml"]
design = "eco/rev1.2/design.json"
patience = 3

# Modes of the 1.0 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/rev1.2/synth/drava_trg.v"
def = "build/rev1.2/eco_slew/drava_trg.def"
gds = "build/rev1.2/eco_slew/drava_trg.gds"

# Drop-in replacement for the 1.1.1 layout
[frozen]
start = "build/rev1.1.1/final/drava_trg.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 replaces the 1.1.1 block in the chip, so its ports, pin shapes, pin order and outline stay those of 1.1.1; cells, wiring and the scan order are new"
