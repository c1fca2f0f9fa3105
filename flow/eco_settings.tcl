# ECO settings
# Kept apart from settings.tcl, whose content is part of every layout stage's signature.

# Routing
# New wires stay on M2 and M3, so that they add no change to the masks above M3.
set eco_signal_layers M2-M3
