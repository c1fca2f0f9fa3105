# Tool commands of the hand-off views
# Kept apart from tools.mk, whose content is part of every stage's signature, so that the views can change
# without rerunning the layout.

# Abstract, netlists, parasitics, SDC and timing models, and the checks of the views
VIEWS_RUN = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
