# Drava-TRG release 2.1 sign-off, the 1.25 GHz grade with the configuration safe under any reset order
include = ["signoff/drava_trg-2.0.limits.toml", "signoff/drava_trg.common.toml"]
design = "eco/rev2.1/design.json"
patience = 3

# Modes of the 1.25 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/func-2.0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift-2.0.sdc"]

# The synthesized 2.1 RTL is the reference that the patched netlist is proved equal to.
[files]
synth = "build/rev2.1/synth/drava_trg.v"
def = "build/rev2.1/layout/drava_trg.def"
gds = "build/rev2.1/layout/drava_trg.gds"

# Metal-only change on the 2.0 layout
[frozen]
start = "build/rev2.0/final/drava_trg.def"
keep = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 2.1 reuses the 2.0 base masks and every layer from V4 up; the patch wires two spare flops and eleven spare gates on M2 and M3, trims the branches to the pins it moves on M1 to M3, and routes one spare tie net again, whose old branch reached M4"
