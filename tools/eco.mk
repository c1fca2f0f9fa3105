# Tool commands of the metal-only ECO
# Kept apart from tools.mk, whose content is part of every stage's signature, so that the ECO can change
# without rerunning the layout.

# Open check of the routed wiring, which OpenROAD lacks
WIRING_CHECK = check_wiring
