# Tool commands and options

# Synthesis
SYNTH_THREADS ?= 8
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_DONT_USE = DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
SYNTH_VERSION = gatesyn --version
SYNTH_SUMMARY = grep -h "^Note: \[FLOW-040\]"

# Place and route
PNR_THREADS ?= 8
PNR_RUN = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
PNR_VERSION = laypnr -version
# Repair the nets of ports under case analysis too, so that scan_en gets its buffer tree.
REPAIR_DESIGN_OPTIONS = -case_ports
# Bound the clock tree's skew with the value from the settings, since the tree builder otherwise spends skew on timing.
CTS_SKEW_OPTION = -max_skew
# Keep the tree builder from copying the clock muxes, whose copies put a long scan_clk signal net into the tree
# and leave the mux select driving a large buffer with a slow edge.
CTS_CLONE_OPTION = -no_gate_clones

# Pictures and DEF reading
VIEW_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit

# Simulator
SIM_VERSION = poppy --version
SIM_RUN = tools/simulate.sh
SIM_SEED_RUN = tools/simulate_seed.sh

# Equivalence
EQ_THREADS ?= 8
EQ_RUN = tools/eqcheck.sh
EQ_VERSION = eqcheck --version

# Log checks
# Fail on constraints that name nothing and on unconstrained or unclocked endpoints.
LOG_CHECK = tools/check_log.sh
