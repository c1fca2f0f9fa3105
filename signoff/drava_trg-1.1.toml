# Drava-TRG release 1.1 sign-off
include = ["signoff/drava_trg.limits.toml", "signoff/drava_trg.common.toml"]
design = "eco/rev1.1/design.json"
patience = 3

# Modes of the 1.0 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The synthesized 1.1 RTL is the reference that the patched netlist is proved equal to.
[files]
synth = "build/rev1.1/synth/drava_trg.v"
def = "build/rev1.1/layout/drava_trg.def"
gds = "build/rev1.1/layout/drava_trg.gds"

# Metal-only change on the 1.0 layout
[frozen]
start = "build/final/drava_trg.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.1 reuses the 1.0 base masks and every layer from V3 up; the patch wires spare cells on M2 and M3, trims the branches to the pins it moves on M1 to M3, and hands the two read-data branches that climb to M4 over unchanged to the new nets"
