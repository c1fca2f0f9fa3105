# Drava-TRG build

include tools/tools.mk
include tools/views.mk

.DEFAULT_GOAL := all

TOP := drava_trg
BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SHELL := /bin/bash
SIGNOFF_CORES ?= 8
# Add --release for a release run, which also bars any open item
SIGNOFF_FLAGS ?=
# Folder of the whole sign-off runs, one folder for each release
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff

# Release that the own checks, views and sign-off read: 1.2 and 2.2, the new layouts of the 1.0 GHz and 1.25 GHz
# grades, or an earlier release: 1.1.1, the new layout of the 1.1 RTL, 1.1, the ECO layout, 2.0, the first 1.25 GHz
# layout, 2.1, the ECO of 2.0 that takes any reset order, or 1.0, the base layout
RELEASE ?= 1.2
REV11_DIR := $(BUILD_DIR)/rev1.1
REV111_DIR := $(BUILD_DIR)/rev1.1.1
REV12_DIR := $(BUILD_DIR)/rev1.2
REV20_DIR := $(BUILD_DIR)/rev2.0
REV21_DIR := $(BUILD_DIR)/rev2.1
REV22_DIR := $(BUILD_DIR)/rev2.2
RELEASE_BUILD := $(BUILD_DIR)
ifeq ($(RELEASE),1.0)
RELEASE_DIR := $(BUILD_DIR)/final
RELEASE_CONFIG := signoff/$(TOP).toml
RELEASE_VIEWS := $(BUILD_DIR)/views
RELEASE_SIGNOFF := $(SIGNOFF_OUT)/full
RELEASE_SYNTH := synth
else ifeq ($(RELEASE),1.1)
RELEASE_DIR := $(REV11_DIR)/layout
RELEASE_CONFIG := signoff/$(TOP)-1.1.toml
RELEASE_VIEWS := $(REV11_DIR)/views
RELEASE_SIGNOFF := $(SIGNOFF_OUT)/full-1.1
RELEASE_SYNTH := rev1.1-synth
else ifeq ($(RELEASE),1.1.1)
RELEASE_BUILD := $(REV111_DIR)
RELEASE_DIR := $(REV111_DIR)/final
RELEASE_CONFIG := signoff/$(TOP)-1.1.1.toml
RELEASE_VIEWS := $(REV111_DIR)/views
RELEASE_SIGNOFF := $(SIGNOFF_OUT)/full-1.1.1
# The frozen check compares the 1.1.1 layout with the 1.1 layout, which make eco rebuilds and checks.
RELEASE_SYNTH := eco rev1.1.1-layout
else ifeq ($(RELEASE),2.0)
RELEASE_BUILD := $(REV20_DIR)
RELEASE_DIR := $(REV20_DIR)/final
RELEASE_CONFIG := signoff/$(TOP)-2.0.toml
RELEASE_VIEWS := $(REV20_DIR)/views
RELEASE_SIGNOFF := $(SIGNOFF_OUT)/full-2.0
RELEASE_SYNTH := rev2.0-layout
FUNC_SDC := constraints/func-2.0.sdc
SHIFT_SDC := constraints/shift-2.0.sdc
else ifeq ($(RELEASE),2.1)
# The ECO keeps the stage records of the 2.0 layout that it starts from: its hold cells, placement and tree.
RELEASE_BUILD := $(REV21_DIR)
RELEASE_BASE := $(REV20_DIR)
RELEASE_DIR := $(REV21_DIR)/layout
RELEASE_CONFIG := signoff/$(TOP)-2.1.toml
RELEASE_VIEWS := $(REV21_DIR)/views
RELEASE_SIGNOFF := $(SIGNOFF_OUT)/full-2.1
RELEASE_SYNTH := rev2.1-synth rev2.1-eco
FUNC_SDC := constraints/func-2.0.sdc
SHIFT_SDC := constraints/shift-2.0.sdc
else ifeq ($(RELEASE),1.2)
RELEASE_BUILD := $(REV12_DIR)
RELEASE_DIR := $(REV12_DIR)/eco_slew
RELEASE_CONFIG := signoff/$(TOP)-1.2.toml
RELEASE_VIEWS := $(REV12_DIR)/views
RELEASE_SIGNOFF := $(SIGNOFF_OUT)/full-1.2
# The frozen check compares the 1.2 layout with the 1.1.1 layout, which is rebuilt and checked first.
RELEASE_SYNTH := rev1.1.1-layout rev1.2-layout
else ifeq ($(RELEASE),2.2)
RELEASE_BUILD := $(REV22_DIR)
RELEASE_DIR := $(REV22_DIR)/final
RELEASE_CONFIG := signoff/$(TOP)-2.2.toml
RELEASE_VIEWS := $(REV22_DIR)/views
RELEASE_SIGNOFF := $(SIGNOFF_OUT)/full-2.2
# The frozen check compares the 2.2 layout with the 2.0 layout, whose pins 2.1 kept.
RELEASE_SYNTH := rev2.0-layout rev2.2-layout
FUNC_SDC := constraints/func-2.0.sdc
SHIFT_SDC := constraints/shift-2.0.sdc
else
$(error RELEASE must be 1.0, 1.1, 1.1.1, 1.2, 2.0, 2.1 or 2.2)
endif
RELEASE_BASE ?= $(RELEASE_BUILD)
RELEASE_DB := $(RELEASE_DIR)/$(TOP).odb
RELEASE_DEF := $(RELEASE_DIR)/$(TOP).def
RELEASE_GDS := $(RELEASE_DIR)/$(TOP).gds
RELEASE_NETLIST := $(RELEASE_DIR)/$(TOP).v

# Sources
# The base layout is built from design.json, and release 1.1 is synthesized from its own description.
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
SYNTH_PARAMETERS ?=
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc

# Views
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_TAGS := L R SL
VT_NAMES := LVT RVT SLVT
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SLOW_LIBS := $(foreach vt,$(VT_NAMES),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

# Inputs that the specification calls asynchronous, bounded without a clocked budget
ASYNC_INPUTS := rst_core_n rst_ahb_n

export TOP BUILD_DIR PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS MACRO_LIBS ASYNC_INPUTS REPAIR_DESIGN_OPTIONS
export FLOW_SDC := $(FUNC_SDC)

# Stage outputs
SYNTH_NETLIST := $(BUILD_DIR)/synth/$(TOP).v
FLOORPLAN_DB := $(BUILD_DIR)/floorplan/floorplan.odb
GLOBAL_DB := $(BUILD_DIR)/place/global.odb
PLACED_DB := $(BUILD_DIR)/place/placed.odb
PLACED_DEF := $(BUILD_DIR)/place/placed.def
export SYNTH_NETLIST

# Signatures
# A stage depends on the signature of its inputs, which is rewritten only when their content changes.
define signature
@mkdir -p $(@D)
@{ sha256sum $(1) | sed 's| .*/| |'; echo "$(2)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

FORCE:

.PHONY: model all synth floorplan global place check-floorplan test-check-floorplan test-check-log test-equivalence ci-flow ci equivalence early picture clean-flow FORCE
.PHONY: cts route final gds floorplan-picture signoff

all: place check-floorplan

# Synthesis
$(BUILD_DIR)/synth/inputs.sig: FORCE
	$(call signature,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC),$(SYNTH_PARAMETERS) $(SYNTH_DONT_USE))

$(SYNTH_NETLIST): $(BUILD_DIR)/synth/inputs.sig
	SYNTH_DIR=$(BUILD_DIR)/synth SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SLOW_LIBS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  SYNTH_SDC=$(FUNC_SDC) SDC_HELPER_DIR=/opt/signoff RTL_FILES="$(RTL_FILES)" \
	  $(SYNTH_RUN) > $(BUILD_DIR)/synth/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD_DIR)/synth/synth.log || true

synth: $(SYNTH_NETLIST)

# Floorplan, pins, taps, power grid and scan flops
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/read_design.tcl flow/settings.tcl flow/taps.tcl flow/power_grid.tcl flow/scan_swap.tcl

$(BUILD_DIR)/floorplan/inputs.sig: $(SYNTH_NETLIST) FORCE
	$(call signature,$(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) $(FUNC_SDC) $(FLOORPLAN_RELEASE_FILES))

$(FLOORPLAN_DB): $(BUILD_DIR)/floorplan/inputs.sig
	$(FLOORPLAN_HOOK) $(call stage,flow/floorplan.tcl) > $(BUILD_DIR)/floorplan/floorplan.log 2>&1 || { tail -20 $(BUILD_DIR)/floorplan/floorplan.log; exit 1; }
	@grep "^floorplan:\|^taps:\|^scan swap:" $(BUILD_DIR)/floorplan/floorplan.log

floorplan: $(FLOORPLAN_DB)

# Global placement and scan stitching
GLOBAL_SCRIPTS := flow/global_place.tcl flow/read_design.tcl flow/settings.tcl flow/scan_stitch.tcl flow/checks.tcl flow/spares.tcl

$(BUILD_DIR)/place/global.sig: $(FLOORPLAN_DB) FORCE
	$(call signature,$(FLOORPLAN_DB) $(GLOBAL_SCRIPTS) $(FUNC_SDC) $(PLACE_RELEASE_FILES))

$(GLOBAL_DB): $(BUILD_DIR)/place/global.sig
	$(call place_stage,flow/global_place.tcl) > $(BUILD_DIR)/place/global.log 2>&1 || { tail -20 $(BUILD_DIR)/place/global.log; exit 1; }
	@grep "^global place:\|^scan stitch:\|^checks:" $(BUILD_DIR)/place/global.log

$(BUILD_DIR)/place/global.def $(BUILD_DIR)/place/global.v: $(GLOBAL_DB)

global: $(GLOBAL_DB)

# Detailed placement and repair
PLACE_SCRIPTS := flow/place.tcl flow/read_design.tcl flow/settings.tcl flow/report_mode.tcl tools/tools.mk

$(BUILD_DIR)/place/placed.sig: $(GLOBAL_DB) FORCE
	$(call signature,$(GLOBAL_DB) $(PLACE_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) $(PLACE_RELEASE_FILES))

$(PLACED_DB): $(BUILD_DIR)/place/placed.sig
	$(call place_stage,flow/place.tcl) > $(BUILD_DIR)/place/place.log 2>&1 || { tail -20 $(BUILD_DIR)/place/place.log; exit 1; }
	MODE=shift MODE_SDC=$(SHIFT_SDC) $(PNR_RUN) flow/report_mode.tcl > $(BUILD_DIR)/place/shift.log 2>&1 || { tail -20 $(BUILD_DIR)/place/shift.log; exit 1; }
	@grep -h "^place:\|^report:" $(BUILD_DIR)/place/place.log $(BUILD_DIR)/place/shift.log

$(PLACED_DEF): $(PLACED_DB)

$(BUILD_DIR)/place/placed.png: $(PLACED_DEF) flow/picture.tcl
	$(VIEW_RUN) flow/picture.tcl > $(BUILD_DIR)/place/picture.log 2>&1 || { tail -20 $(BUILD_DIR)/place/picture.log; exit 1; }

place: $(PLACED_DB) $(BUILD_DIR)/place/placed.png

picture: $(BUILD_DIR)/place/placed.png

# Floorplan and scan targets
CHECK_DEF ?= $(PLACED_DEF)
# Release 2.0 reads its own settings on top of those of 1.0 and 1.1.1.
CHECK_SETTINGS := flow/settings.tcl $(if $(filter 2.0 2.1 2.2,$(LAYOUT_RELEASE) $(RELEASE)),flow/settings-1.1.1.tcl flow/settings-2.0.tcl)
CHECK_VIEWS := --settings $(CHECK_SETTINGS) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# A later stage's DEF gives PLACED_CHECK=1, so that utilization is judged on the placed DEF.
PLACED_CHECK ?=
CHECK_PLACED_DEF ?= $(PLACED_DEF)
check-floorplan: $(CHECK_DEF) $(if $(PLACED_CHECK),$(CHECK_PLACED_DEF))
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) $(CHECK_VIEWS) $(if $(PLACED_CHECK),--placed-def $(CHECK_PLACED_DEF))

test-check-floorplan: $(CHECK_DEF) $(if $(PLACED_CHECK),$(CHECK_PLACED_DEF))
	tests/check_floorplan/flipped_bank.sh $(CHECK_DEF) $(CHECK_VIEWS)
	tests/check_floorplan/no_spares.sh $(CHECK_DEF) $(CHECK_VIEWS)
	tests/check_floorplan/moved_outline.sh $(CHECK_DEF) $(CHECK_VIEWS)
	tests/check_floorplan/unchained_flop.sh $(CHECK_DEF) $(CHECK_VIEWS)

# Flow through global placement for CI
ci-flow: $(GLOBAL_DB)
	MODE=shift MODE_SDC=$(SHIFT_SDC) MODE_DB=$(GLOBAL_DB) $(PNR_RUN) flow/report_mode.tcl > $(BUILD_DIR)/place/global_shift.log 2>&1 || { tail -20 $(BUILD_DIR)/place/global_shift.log; exit 1; }
	$(LOG_CHECK) $(BUILD_DIR)/synth/synth.log $(BUILD_DIR)/floorplan/floorplan.log $(BUILD_DIR)/place/global.log $(BUILD_DIR)/place/global_shift.log

test-check-log: $(GLOBAL_DB)
	FUNC_SDC=$(FUNC_SDC) PNR_RUN="$(PNR_RUN)" LOG_CHECK="$(LOG_CHECK)" tests/check_log/unmatched_constraint.sh

# Checks of every landing
# The flow is that of the 2.2 layout, and the sign-off checks the function of both hand-offs, 1.2 and 2.2, in full.
# Each sign-off part runs its testbench runs and mutants on CI_CORES jobs.
CI_CORES ?= 12

ci: model rev2.2-sources rev2.1-sources rev2.0-sources rev1.2-sources rev1.1-sources
	$(REV22_MAKE) ci-flow equivalence test-check-log
	$(MAKE) rev2.2-place
	$(REV22_MAKE) test-check-floorplan test-ir-placed CHECK_DEF=$(REV22_DIR)/place/global.def
	$(REV22_MAKE) early EARLY_DEF=$(REV22_DIR)/place/placed.def EARLY_CONFIG=signoff/$(TOP)-2.2.toml
	$(REV22_MAKE) test-unit-slack ENDPOINT_DB=$(REV22_DIR)/place/global.odb
	$(MAKE) rev2.0-compare rev2.1-compare rev2.2-compare test-rev2.2-compare test-cfg-sync-window test-unit-compare \
	  test-mutant-cover test-search-inputs COMPARE_SIMULATORS=fourstate
	$(MAKE) test-stream-stop test-bench-seeds test-seed-sweep test-reset-grid latest-time test-latest-time
	signoff run signoff/$(TOP)-2.2.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(BUILD_DIR)/signoff/ci-2.2
	signoff run signoff/$(TOP)-1.2.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(BUILD_DIR)/signoff/ci-1.2
	signoff run signoff/$(TOP)-1.1.1.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(BUILD_DIR)/signoff/ci-1.1.1
	signoff run signoff/$(TOP)-2.1.toml --only lock,design,bench -j $(CI_CORES) --out $(BUILD_DIR)/signoff/ci-2.1
	signoff run signoff/$(TOP)-2.0.toml --only lock,design -j $(CI_CORES) --out $(BUILD_DIR)/signoff/ci-2.0
	signoff run signoff/$(TOP)-1.1.toml --only lock,design -j $(CI_CORES) --out $(BUILD_DIR)/signoff/ci-1.1
	signoff run signoff/$(TOP).toml --only lock,design -j $(CI_CORES) --out $(BUILD_DIR)/signoff/ci-1.0

# Reference model checks
model:
	python3 model/run_checks.py
	python3 model/run_checks.py --whole-entries | grep "^catch-up hand-over: FAIL"

# Equivalence of the last CI netlist with the RTL
equivalence: $(GLOBAL_DB)
	EQ_THREADS=$(EQ_THREADS) SYNTH_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" RTL_FILES="$(RTL_FILES)" \
	  $(EQ_RUN) $(BUILD_DIR)/synth $(BUILD_DIR)/place/global.v $(BUILD_DIR)/equivalence

# Equivalence of an ECO netlist with the RTL of its release
# The hints are the synthesis stages of the netlist that the ECO patched.
ECO_HINTS ?= $(BUILD_DIR)/synth
eco-equivalence: $(ECO_NETLIST)
	EQ_THREADS=$(EQ_THREADS) SYNTH_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" RTL_FILES="$(RTL_FILES)" \
	  $(EQ_RUN) $(ECO_HINTS) $(ECO_NETLIST) $(BUILD_DIR)/equivalence

test-equivalence: $(GLOBAL_DB)
	EQ_THREADS=$(EQ_THREADS) SYNTH_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" RTL_FILES="$(RTL_FILES)" EQ_RUN="$(EQ_RUN)" \
	  tests/equivalence/changed_gate.sh $(BUILD_DIR)/place/global.v $(BUILD_DIR)/synth

# Early sign-off on the placed layout
EARLY_DEF ?= $(PLACED_DEF)
EARLY_CONFIG ?= signoff/$(TOP).toml

early: $(EARLY_DEF)
	signoff run $(EARLY_CONFIG) --early $(EARLY_DEF)

# Own sign-off checks on the final layout
OWN_DEF ?= $(RELEASE_DEF)
OWN_LEFS := --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

.PHONY: own-checks check-hold-buffers test-check-hold-buffers check-slvt test-check-slvt

# Records of the cells that each hold repair added, in the stage folders
HOLD_RECORDS ?= $(RELEASE_BASE)/cts/hold_added_func.txt $(RELEASE_BASE)/cts/hold_added_shift.txt $(RELEASE_BASE)/route/hold_added_global.txt \
  $(RELEASE_BASE)/route/hold_added_eco_shift.txt $(RELEASE_BASE)/route/hold_added_eco_func.txt

check-hold-buffers: $(OWN_DEF)
	python3 scripts/check_hold_buffers.py --def $(OWN_DEF) --records $(HOLD_RECORDS) $(OWN_LEFS)

test-check-hold-buffers: $(OWN_DEF)
	tests/check_hold_buffers/added_buffers.sh $(OWN_DEF) --records $(HOLD_RECORDS) $(OWN_LEFS)
	tests/check_hold_buffers/renamed_buffers.sh $(OWN_DEF) --records $(HOLD_RECORDS) $(OWN_LEFS)

check-slvt: $(OWN_DEF)
	python3 scripts/check_slvt.py --def $(OWN_DEF) $(OWN_LEFS)

test-check-slvt: $(OWN_DEF)
	tests/check_slvt/all_slvt.sh $(OWN_DEF) $(OWN_LEFS)

OWN_NETLIST ?= $(RELEASE_NETLIST)
# The layouts from 1.1.1 on order the chains again after the clock tree, and the 2.1 ECO puts two flops in them.
SCAN_CHAINS ?= $(if $(filter 2.1,$(RELEASE)),$(REV21_DIR)/layout/scan_chains.txt,$(if $(filter 1.1.1 1.2 2.0 2.2,$(RELEASE)),$(RELEASE_BUILD)/cts/scan_chains.txt,$(BUILD_DIR)/place/scan_chains.txt))
SIM_MODELS := --cell-models $(PLATFORM_DIR)/verilog/stdcell --macro-models tb/fakeram_256x128.sv tb/fakeram_256x64.sv

.PHONY: check-scan-shift test-check-scan-shift

check-scan-shift: $(OWN_NETLIST) $(SCAN_CHAINS)
	SIM_RUN="$(SIM_RUN)" python3 -u scripts/check_scan_shift.py --netlist $(OWN_NETLIST) --chains $(SCAN_CHAINS) \
	  --work $(BUILD_DIR)/checks/scan_shift $(SIM_MODELS)

test-check-scan-shift: $(OWN_NETLIST) $(SCAN_CHAINS)
	SIM_RUN="$(SIM_RUN)" tests/check_scan_shift/unselected_flop.sh $(OWN_NETLIST) $(SCAN_CHAINS) $(SIM_MODELS)

.PHONY: check-reset-x test-check-reset-x

check-reset-x: $(OWN_NETLIST)
	SIM_RUN="$(SIM_RUN)" python3 -u scripts/check_reset_x.py --netlist $(OWN_NETLIST) \
	  --work $(BUILD_DIR)/checks/reset_x $(SIM_MODELS)

test-check-reset-x: $(OWN_NETLIST)
	SIM_RUN="$(SIM_RUN)" tests/check_reset_x/unreset_valid.sh $(OWN_NETLIST) $(SIM_MODELS)

CLOCK_DB ?= $(RELEASE_DB)
CLOCK_SPEF ?= $(RELEASE_DIR)/$(TOP).spef
CLOCK_OFFSETS ?= flow/clock_offsets.txt

.PHONY: check-clock-tree test-check-clock-tree

check-clock-tree: $(CLOCK_DB)
	@mkdir -p $(BUILD_DIR)/checks
	set -o pipefail; CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_OFFSETS=$(CLOCK_OFFSETS) \
	  $(PNR_RUN) scripts/check_clock_tree.tcl 2>&1 | tee $(BUILD_DIR)/checks/clock_tree.log | grep --line-buffered "^check clock tree"

test-check-clock-tree: $(CLOCK_DB)
	PNR_RUN="$(PNR_RUN)" tests/check_clock_tree/shifted_offsets.sh $(CLOCK_DB) $(CLOCK_OFFSETS)
	PNR_RUN="$(PNR_RUN)" tests/check_clock_tree/no_via_resistance.sh $(CLOCK_DB)

# Offset table, hold classes and shift-mode clock groups of the final layout
# The 2.1 hold cells are those of the 2.0 repair lists, since its ECO adds none.
# The reports take their parasitics from a whole sign-off run of the same layout.
SIGNOFF_RUN ?= $(RELEASE_SIGNOFF)
REPORT_DB ?= $(RELEASE_DB)
REPORT_DIR := $(RELEASE_BUILD)/reports
REPORT_INPUTS = REPORT_DB=$(REPORT_DB) SIGNOFF_RUN=$(SIGNOFF_RUN)
RUN_NAMES = --build $(RELEASE_BUILD) --signoff-run $(SIGNOFF_RUN) --def $(RELEASE_DEF)
# Each grade's offset table is a hand-off file of its own.
OFFSET_TABLE ?= $(if $(filter 1.2 2.0 2.1 2.2,$(RELEASE)),doc/clock_offsets_$(RELEASE).rst,doc/clock_offsets.rst)

.PHONY: offsets test-offsets hold-classes test-hold-classes shift-spread test-shift-spread

offsets:
	@mkdir -p $(REPORT_DIR)
	@for corner in SS FF; do \
	  log=$(REPORT_DIR)/offsets_$$corner.log; \
	  REPORT_MODE=func REPORT_CORNER=$$corner $(REPORT_INPUTS) $(PNR_RUN) scripts/report_offsets.tcl > $$log 2>&1 \
	    || { grep "^report offsets" $$log; tail -5 $$log; exit 1; }; \
	  grep "^report offsets: \(corner\|block\|class\)" $$log; \
	done
	python3 scripts/offset_table.py --slow $(REPORT_DIR)/offsets_SS.log --fast $(REPORT_DIR)/offsets_FF.log $(RUN_NAMES) \
	  --offsets $(CLOCK_OFFSETS) --clock-log $(BUILD_DIR)/checks/clock_tree.log --out $(OFFSET_TABLE) --release $(RELEASE)

test-offsets:
	PNR_RUN="$(PNR_RUN)" REPORT_DIR=$(REPORT_DIR) $(REPORT_INPUTS) tests/offsets/bad_inputs.sh

hold-classes:
	@mkdir -p $(REPORT_DIR)
	@for mode in func shift; do \
	  log=$(REPORT_DIR)/hold_$$mode.log; \
	  BUILD_DIR=$(RELEASE_BASE) REPORT_MODE=$$mode REPORT_CORNER=FF REPORT_TABLE=$(REPORT_DIR)/hold_$$mode.tsv $(REPORT_INPUTS) \
	    $(PNR_RUN) scripts/report_hold_classes.tcl > $$log 2>&1 || { grep "^report hold classes" $$log; tail -5 $$log; exit 1; }; \
	  grep "^report hold classes" $$log; \
	done
	python3 scripts/hold_classes.py --func $(REPORT_DIR)/hold_func.tsv --shift $(REPORT_DIR)/hold_shift.tsv $(RUN_NAMES)

test-hold-classes:
	PNR_RUN="$(PNR_RUN)" REPORT_DIR=$(REPORT_DIR) $(REPORT_INPUTS) tests/hold_classes/bad_inputs.sh

# Rate loops and the worst endpoints at sign-off, against the placed slack of the same flow
PLACED_TABLE ?= $(RELEASE_BUILD)/place/placed_endpoints.tsv
.PHONY: signoff-paths test-signoff-paths

signoff-paths:
	@mkdir -p $(REPORT_DIR)
	REPORT_MODE=func REPORT_CORNER=SS PLACED_TABLE=$(PLACED_TABLE) $(REPORT_INPUTS) $(PNR_RUN) scripts/report_signoff_paths.tcl \
	  > $(REPORT_DIR)/signoff_paths.log 2>&1 || { grep "^report signoff paths" $(REPORT_DIR)/signoff_paths.log; exit 1; }
	@grep "^report signoff paths" $(REPORT_DIR)/signoff_paths.log

test-signoff-paths:
	PNR_RUN="$(PNR_RUN)" REPORT_DIR=$(REPORT_DIR) PLACED_TABLE=$(PLACED_TABLE) $(REPORT_INPUTS) tests/signoff_paths/bad_inputs.sh

shift-spread:
	@mkdir -p $(REPORT_DIR)
	python3 scripts/layout_run.py $(RUN_NAMES)
	@for corner in SS FF; do \
	  log=$(REPORT_DIR)/shift_spread_$$corner.log; \
	  REPORT_MODE=shift REPORT_CORNER=$$corner $(REPORT_INPUTS) $(PNR_RUN) scripts/report_shift_spread.tcl > $$log 2>&1 \
	    || { grep "^report shift spread" $$log; tail -5 $$log; exit 1; }; \
	  grep "^report shift spread" $$log; \
	done

test-shift-spread:
	PNR_RUN="$(PNR_RUN)" REPORT_DIR=$(REPORT_DIR) $(REPORT_INPUTS) tests/shift_spread/cut_parasitics.sh

# Scan chain links: where their clock paths part, skew, OCV and hold slack at FF, before the repairs on the tree
# database with estimated wires and at sign-off, and the optimism of each estimate against sign-off
CHAIN_DIR := $(RELEASE_BUILD)/chain_links
# For 1.1.1 the database before the repairs is the reordered tree, since the chain list is the reordered one.
# Release 2.1 has the tree of 2.0, in which the two flops that its ECO linked are still unchained spares.
CHAIN_TREE_DB ?= $(if $(filter 1.1.1 1.2 2.0 2.1 2.2,$(RELEASE)),$(RELEASE_BASE)/cts/reordered.odb,$(TREE_DB))
CHAIN_TREE_CHAINS ?= $(if $(filter 2.1,$(RELEASE)),$(RELEASE_BASE)/cts/scan_chains.txt,$(SCAN_CHAINS))
CHAIN_FINAL_DB ?= $(RELEASE_DB)
# The hold margins of flow/settings-1.1.1.tcl, which the summary sets against the optimism of each estimate
CHAIN_MARGINS ?= $(if $(filter 1.1.1 1.2 2.0 2.1 2.2,$(RELEASE)),--margins 10 10 7)
CHAIN_SPEF ?= $(SIGNOFF_RUN)/parasitics/FF.spef
CHAIN_SESSIONS := tree_estimate_func tree_estimate_shift \
  $(foreach wires,spef estimate global extract,$(foreach mode,func shift,final_$(wires)_$(mode)))
CHAIN_TABLES := $(CHAIN_SESSIONS:%=$(CHAIN_DIR)/links_%.tsv)
chain_word = $(word $(2),$(subst _, ,$(1)))
.PHONY: chain-links test-chain-links

$(CHAIN_DIR)/links_%.tsv: PNR_THREADS = 4
$(CHAIN_DIR)/links_%.tsv: FORCE
	@mkdir -p $(CHAIN_DIR)
	@REPORT_MODE=$(call chain_word,$*,3) REPORT_CORNER=FF REPORT_WIRES=$(call chain_word,$*,2) \
	  REPORT_DB=$(if $(filter tree,$(call chain_word,$*,1)),$(CHAIN_TREE_DB),$(CHAIN_FINAL_DB)) REPORT_SPEF=$(CHAIN_SPEF) \
	  SCAN_CHAINS=$(if $(filter tree,$(call chain_word,$*,1)),$(CHAIN_TREE_CHAINS),$(SCAN_CHAINS)) \
	  LINK_TABLE=$@ ENDPOINT_TABLE=$(CHAIN_DIR)/endpoints_$*.tsv \
	  $(PNR_RUN) scripts/report_chain_links.tcl > $(CHAIN_DIR)/$*.log 2>&1 \
	  || { grep "^report chain links" $(CHAIN_DIR)/$*.log; tail -5 $(CHAIN_DIR)/$*.log; exit 1; }
	@grep "^report chain links: [0-9]* links" $(CHAIN_DIR)/$*.log | sed 's/^/$*: /'

chain-links: $(CHAIN_TABLES)
	set -o pipefail; python3 scripts/chain_links.py --tables $(CHAIN_DIR) --chains $(SCAN_CHAINS) --records $(HOLD_RECORDS) \
	  $(if $(filter-out $(SCAN_CHAINS),$(CHAIN_TREE_CHAINS)),--tree-chains $(CHAIN_TREE_CHAINS)) \
	  --layout $(RELEASE_DEF) --out $(CHAIN_DIR)/links.tsv $(CHAIN_MARGINS) | tee $(CHAIN_DIR)/summary.log

test-chain-links: PNR_THREADS = 4
test-chain-links:
	PNR_RUN="$(PNR_RUN)" REPORT_DB=$(CHAIN_TREE_DB) TREE_CHAINS=$(CHAIN_TREE_CHAINS) \
	  tests/chain_links/bad_tables.sh $(CHAIN_DIR) $(SCAN_CHAINS) $(HOLD_RECORDS)

# Rules of the reordered chains of the layouts from 1.1.1 on
CHAIN_ORDER := $(if $(filter 1.2 2.0 2.2,$(RELEASE)),$(RELEASE_BUILD),$(REV111_DIR))/cts/scan_order.txt
CHAIN_RULES := $(if $(filter 1.2 2.0 2.2,$(RELEASE)),$(RELEASE_BUILD),$(REV111_DIR))/cts/scan_rules.txt
.PHONY: check-chain-order test-check-chain-order

check-chain-order: $(CHAIN_ORDER)
	python3 scripts/check_chain_order.py --order $(CHAIN_ORDER) --rules $(CHAIN_RULES)

test-check-chain-order: $(CHAIN_ORDER)
	tests/check_chain_order/broken_order.sh $(CHAIN_ORDER) $(CHAIN_RULES)

# Chain lengths, shift cycles and scan wire of a layout
SCAN_WIRE_DEF ?= $(RELEASE_DEF)
.PHONY: scan-wire test-scan-wire

scan-wire: $(SCAN_WIRE_DEF)
	python3 scripts/scan_wire.py --def $(SCAN_WIRE_DEF) --label $(RELEASE)

test-scan-wire: $(SCAN_WIRE_DEF)
	tests/scan_wire/cut_link.sh $(SCAN_WIRE_DEF)

# Standard-cell power and the hold cells' part of it, from a whole sign-off run's power table
.PHONY: cell-power test-cell-power

cell-power:
	python3 scripts/report_cell_power.py --power $(SIGNOFF_RUN)/power/instances.tsv --records $(HOLD_RECORDS) --label $(RELEASE)

test-cell-power:
	tests/cell_power/unknown_cell.sh $(SIGNOFF_RUN)/power/instances.tsv

# Run every own check, and fail at the end if any failed
OWN_CHECKS := check-hold-buffers check-slvt check-scan-shift check-reset-x check-clock-tree

.PHONY: test-own-checks

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own checks: FAIL$$failed"; exit 1; fi; echo "own checks: PASS"

test-own-checks: $(addprefix test-,$(OWN_CHECKS))

# Clock tree, routing and final layout
FAST_LIBS := $(foreach vt,$(VT_NAMES),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CTS_DB := $(BUILD_DIR)/cts/cts.odb
ROUTED_DB := $(BUILD_DIR)/route/routed.odb
FINAL_DB := $(BUILD_DIR)/final/$(TOP).odb
FINAL_DEF := $(BUILD_DIR)/final/$(TOP).def
FINAL_GDS := $(BUILD_DIR)/final/$(TOP).gds
ROUTED_PNG := $(BUILD_DIR)/final/routed.png

# Layout of a later release
# Release 1.1.1 runs the same stage scripts through flow/release_stage.tcl: the floorplan with the pins of the
# 1.1 layout, and from the clock tree on with its own settings and the scan reorder ahead of the first repair.
# Release 2.0 runs every stage through it. The 1.0 layout runs them as they are.
# The pins of 1.1.1 are those of the 1.1 layout, since the pin placement follows the netlist's connections.
LAYOUT_RELEASE ?= 1.0
ifeq ($(LAYOUT_RELEASE),1.1.1)
RELEASE_STAGE_FILES := flow/release_stage.tcl flow/settings-1.1.1.tcl flow/scan_reorder.tcl
FLOORPLAN_RELEASE_FILES := flow/release_stage.tcl flow/settings-1.1.1.tcl eco/rev1.1.1/pins.tcl
stage = RELEASE_SETTINGS=flow/settings-1.1.1.tcl STAGE_SCRIPT=$(1) $(PNR_RUN) flow/release_stage.tcl
FLOORPLAN_HOOK := PINS_TCL=eco/rev1.1.1/pins.tcl
CTS_HOOK := PRE_REPAIR_TCL=flow/scan_reorder.tcl
place_stage = $(PNR_RUN) $(1)
PLACE_RELEASE_FILES :=
else ifeq ($(LAYOUT_RELEASE),2.0)
# Release 2.0 runs every stage with its own settings, and scales the 1.1 pins to its outline.
RELEASE_STAGE_FILES := flow/release_stage.tcl flow/settings-2.0.tcl flow/settings-1.1.1.tcl flow/scan_reorder.tcl
FLOORPLAN_RELEASE_FILES := flow/release_stage.tcl flow/settings-2.0.tcl flow/settings-1.1.1.tcl flow/pins_scaled.tcl eco/rev1.1.1/pins.tcl
stage = RELEASE_SETTINGS=flow/settings-2.0.tcl STAGE_SCRIPT=$(1) $(PNR_RUN) flow/release_stage.tcl
place_stage = $(stage)
PLACE_RELEASE_FILES := flow/release_stage.tcl flow/settings-2.0.tcl flow/settings-1.1.1.tcl
FLOORPLAN_HOOK := PINS_TCL=flow/pins_scaled.tcl
CTS_HOOK := PRE_REPAIR_TCL=flow/scan_reorder.tcl
else
RELEASE_STAGE_FILES :=
FLOORPLAN_RELEASE_FILES :=
stage = $(PNR_RUN) $(1)
place_stage = $(PNR_RUN) $(1)
PLACE_RELEASE_FILES :=
FLOORPLAN_HOOK :=
CTS_HOOK :=
endif

STAGE_SCRIPTS := flow/read_corners.tcl flow/settings.tcl flow/report_stage.tcl flow/mux_select.tcl flow/hold_record.tcl tools/tools.mk $(RELEASE_STAGE_FILES)
export FAST_LIBS CTS_SKEW_OPTION CTS_CLONE_OPTION

$(BUILD_DIR)/cts/inputs.sig: $(PLACED_DB) FORCE
	$(call signature,$(PLACED_DB) flow/cts.tcl flow/cts_shift.tcl $(STAGE_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC))

$(CTS_DB): $(BUILD_DIR)/cts/inputs.sig
	$(CTS_HOOK) $(call stage,flow/cts.tcl) > $(BUILD_DIR)/cts/cts.log 2>&1 || { tail -20 $(BUILD_DIR)/cts/cts.log; exit 1; }
	SHIFT_SDC=$(SHIFT_SDC) $(call stage,flow/cts_shift.tcl) > $(BUILD_DIR)/cts/cts_shift.log 2>&1 || { tail -20 $(BUILD_DIR)/cts/cts_shift.log; exit 1; }
	@grep -h "^cts:\|^report:" $(BUILD_DIR)/cts/cts.log $(BUILD_DIR)/cts/cts_shift.log

cts: $(CTS_DB)

# Clock tree before its repairs
# The flow keeps no database between the tree and the repairs, so this one runs the stage up to its first repair
# in a folder of its own, beside the stage's own output.
TREE_DIR := $(BUILD_DIR)/tree
TREE_DB := $(TREE_DIR)/cts/tree.odb

$(TREE_DIR)/inputs.sig: $(PLACED_DB) FORCE
	$(call signature,$(PLACED_DB) flow/cts.tcl flow/release_stage.tcl flow/write_tree.tcl $(STAGE_SCRIPTS) $(FUNC_SDC))

$(TREE_DB): $(TREE_DIR)/inputs.sig
	@mkdir -p $(TREE_DIR)/place $(TREE_DIR)/cts
	ln -sfn $(abspath $(PLACED_DB)) $(TREE_DIR)/place/placed.odb
	BUILD_DIR=$(TREE_DIR) PRE_REPAIR_TCL=flow/write_tree.tcl STAGE_SCRIPT=flow/cts.tcl \
	  $(PNR_RUN) flow/release_stage.tcl > $(TREE_DIR)/tree.log 2>&1 || { tail -20 $(TREE_DIR)/tree.log; exit 1; }
	@grep "^tree:" $(TREE_DIR)/tree.log

.PHONY: cts-tree
cts-tree: $(TREE_DB)

$(BUILD_DIR)/route/inputs.sig: $(CTS_DB) FORCE
	$(call signature,$(CTS_DB) flow/route.tcl flow/route_eco.tcl $(STAGE_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC))

$(ROUTED_DB): $(BUILD_DIR)/route/inputs.sig
	$(call stage,flow/route.tcl) > $(BUILD_DIR)/route/route.log 2>&1 || { tail -20 $(BUILD_DIR)/route/route.log; exit 1; }
	@grep -h "^route:\|^report:\|GRT-9011\|Number of violations" $(BUILD_DIR)/route/route.log | tail -12
	MODE=shift MODE_SDC=$(SHIFT_SDC) ECO_INPUT=detailed ECO_OUTPUT=eco_shift \
	  $(call stage,flow/route_eco.tcl) > $(BUILD_DIR)/route/eco_shift.log 2>&1 || { tail -20 $(BUILD_DIR)/route/eco_shift.log; exit 1; }
	MODE=func MODE_SDC=$(FUNC_SDC) ECO_INPUT=eco_shift ECO_OUTPUT=routed ECO_DEF=1 \
	  $(call stage,flow/route_eco.tcl) > $(BUILD_DIR)/route/eco_func.log 2>&1 || { tail -20 $(BUILD_DIR)/route/eco_func.log; exit 1; }
	@grep -h "^route:\|^report:" $(BUILD_DIR)/route/eco_shift.log $(BUILD_DIR)/route/eco_func.log

route: $(ROUTED_DB)

$(BUILD_DIR)/final/inputs.sig: $(ROUTED_DB) FORCE
	$(call signature,$(ROUTED_DB) flow/finish.tcl flow/report_final.tcl $(STAGE_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC))

$(FINAL_DB): $(BUILD_DIR)/final/inputs.sig
	$(call stage,flow/finish.tcl) > $(BUILD_DIR)/final/finish.log 2>&1 || { tail -20 $(BUILD_DIR)/final/finish.log; exit 1; }
	MODE=shift MODE_SDC=$(SHIFT_SDC) $(call stage,flow/report_final.tcl) > $(BUILD_DIR)/final/shift.log 2>&1 || { tail -20 $(BUILD_DIR)/final/shift.log; exit 1; }
	@grep -h "^finish:\|^report:" $(BUILD_DIR)/final/finish.log $(BUILD_DIR)/final/shift.log

$(FINAL_DEF): $(FINAL_DB)

final: $(FINAL_DB)

# GDS and routed picture
# Depend on the database as well, since the DEF is written beside it and carries no rule of its own.
$(FINAL_GDS): $(FINAL_DB) $(FINAL_DEF) flow/stream.py
	STREAM_DEF=$(FINAL_DEF) STREAM_GDS=$@ CELL_GDS="$(CELL_GDS)" klayout -zz -r flow/stream.py > $(BUILD_DIR)/final/stream.log 2>&1 || { tail -20 $(BUILD_DIR)/final/stream.log; exit 1; }
	@grep "^stream:" $(BUILD_DIR)/final/stream.log

$(ROUTED_PNG): $(FINAL_DB) $(FINAL_DEF) flow/picture_routed.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ $(VIEW_RUN) flow/picture_routed.tcl > $(BUILD_DIR)/final/picture.log 2>&1 || { tail -20 $(BUILD_DIR)/final/picture.log; exit 1; }

gds: $(FINAL_GDS) $(ROUTED_PNG)

# Floorplan picture of the final layout, units in colour
FLOORPLAN_PNG := $(BUILD_DIR)/final/floorplan.png

$(FLOORPLAN_PNG): $(FINAL_DB) $(FINAL_DEF) flow/picture_floorplan.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ $(VIEW_RUN) flow/picture_floorplan.tcl > $(BUILD_DIR)/final/floorplan.log 2>&1 || { tail -20 $(BUILD_DIR)/final/floorplan.log; exit 1; }
	@grep "^picture:" $(BUILD_DIR)/final/floorplan.log

floorplan-picture: $(FLOORPLAN_PNG)

# Hand-off views
# Each timing corner gets its SDC and its Liberty model in a session of its own, with one corner's libraries loaded.
TYPICAL_LIBS := $(foreach vt,$(VT_NAMES),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
CORNER_LIBS_SS := $(SLOW_LIBS)
CORNER_LIBS_TT := $(TYPICAL_LIBS)
CORNER_LIBS_FF := $(FAST_LIBS)
MODE_SDC_func := $(FUNC_SDC)
MODE_SDC_shift := $(SHIFT_SDC)
# The reports and checks of a release time it under that release's constraints.
export MODE_SDC_func MODE_SDC_shift
export TYPICAL_LIBS

VIEWS_DIR := $(RELEASE_VIEWS)
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_LEF := $(VIEWS_DIR)/$(TOP).lef
VIEW_SPEF := $(VIEWS_DIR)/$(TOP).spef
VIEW_NETLISTS := $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_logic.v
VIEW_LINKS := $(VIEWS_DIR)/$(TOP).odb $(VIEWS_DIR)/$(TOP).def $(VIEWS_DIR)/$(TOP).gds
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).sdc))
VIEW_MODELS := $(VIEW_SDCS:.sdc=.lib)
VIEW_CHAINS := $(VIEWS_DIR)/$(TOP)_scan_chains.txt
VIEWS := $(VIEW_LINKS) $(VIEW_LEF) $(VIEW_SPEF) $(VIEW_NETLISTS) $(VIEW_SDCS) $(VIEW_MODELS) $(VIEW_CHAINS)
VIEW_CORNER_SCRIPTS := flow/read_view_corner.tcl tools/views.mk
VIEW_DB := $(RELEASE_DB)
export VIEWS_DIR VIEW_DB

.PHONY: views

$(VIEW_LEF) $(VIEW_SPEF) $(VIEW_NETLISTS) &: $(RELEASE_DB) flow/views.tcl flow/read_design.tcl flow/settings.tcl tools/views.mk
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) flow/views.tcl > $(VIEWS_DIR)/views.log 2>&1 || { tail -20 $(VIEWS_DIR)/views.log; exit 1; }
	@grep "^views:" $(VIEWS_DIR)/views.log

# Link the routed layout and the GDS that sign-off reads
$(VIEW_LINKS): $(VIEWS_DIR)/%: $(RELEASE_DIR)/%
	@mkdir -p $(VIEWS_DIR)
	ln -sfn $$(realpath -s --relative-to=$(VIEWS_DIR) $<) $@

# Scan chain order for test pattern generation, traced on the final layout
$(VIEW_CHAINS): $(RELEASE_DEF) scripts/scan_wire.py scripts/check_floorplan.py
	@mkdir -p $(VIEWS_DIR)
	python3 scripts/scan_wire.py --def $(RELEASE_DEF) --label $(RELEASE) --write-chains $@ > $(VIEWS_DIR)/scan_chains.log \
	  || { tail -5 $(VIEWS_DIR)/scan_chains.log; exit 1; }
	@tail -1 $(VIEWS_DIR)/scan_chains.log

# Name a view's mode and corner from its stem, such as func_SS
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

$(VIEWS_DIR)/$(TOP)_%.sdc: $(RELEASE_DB) $(VIEW_SPEF) $(FUNC_SDC) $(SHIFT_SDC) flow/write_sdc.tcl $(VIEW_CORNER_SCRIPTS)
	@echo "views: writing $@"
	@MODE=$(call view_mode,$*) MODE_SDC=$(MODE_SDC_$(call view_mode,$*)) VIEW_CORNER=$(call view_corner,$*) \
	  VIEW_LIBS="$(CORNER_LIBS_$(call view_corner,$*))" VIEW_SDC=$@ \
	  $(VIEWS_RUN) flow/write_sdc.tcl > $(VIEWS_DIR)/$(TOP)_$*.sdc.log 2>&1 || { tail -20 $(VIEWS_DIR)/$(TOP)_$*.sdc.log; exit 1; }
	@grep "^write sdc:" $(VIEWS_DIR)/$(TOP)_$*.sdc.log

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.sdc flow/views_timing.tcl $(VIEW_CORNER_SCRIPTS)
	@echo "views: writing $@"
	@MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) VIEW_LIBS="$(CORNER_LIBS_$(call view_corner,$*))" \
	  VIEW_SDC=$< VIEW_LIB=$@ \
	  $(VIEWS_RUN) flow/views_timing.tcl > $(VIEWS_DIR)/$(TOP)_$*.lib.log 2>&1 || { tail -20 $(VIEWS_DIR)/$(TOP)_$*.lib.log; exit 1; }
	@grep "^views timing:" $(VIEWS_DIR)/$(TOP)_$*.lib.log

views: $(VIEWS)
	@ls -lL $(VIEWS) | awk '{printf "views: %12d  %s\n", $$5, $$NF}'

# Checks of the views
.PHONY: check-abstract test-check-abstract check-timing-model test-check-timing-model

check-abstract: $(VIEW_LEF) $(RELEASE_DEF)
	VIEWS_RUN="$(VIEWS_RUN)" python3 -u scripts/check_abstract.py --lef $(VIEW_LEF) --def $(RELEASE_DEF) \
	  --tech-lef $(TECH_LEF) --work $(VIEWS_DIR)/check_abstract

test-check-abstract: $(VIEW_LEF) $(RELEASE_DEF)
	VIEWS_RUN="$(VIEWS_RUN)" tests/check_abstract/moved_pin.sh $(VIEW_LEF) $(RELEASE_DEF) $(TECH_LEF)

check-timing-model: $(VIEWS)
	PNR_RUN="$(VIEWS_RUN)" python3 -u scripts/compare_timing_model.py --views $(VIEWS_DIR) --top $(TOP) \
	  --table $(VIEWS_DIR)/compare/table.txt

test-check-timing-model: $(VIEWS)
	PNR_RUN="$(VIEWS_RUN)" tests/check_timing_model/slow_arcs.sh $(VIEWS_DIR) $(TOP)

# Whole sign-off of one release's routed block
# The own checks and the checks of the views run even when the sign-off fails, and the target fails if any did.
# Each run leaves one result line beside its sign-off folder, which the sign-off of every hand-off prints.
RELEASE_NAME = $(basename $(notdir $(RELEASE_CONFIG)))
RELEASE_RESULT = $(RELEASE_SIGNOFF).result
.PHONY: signoff-release

signoff-release: $(RELEASE_SYNTH) $(RELEASE_GDS) $(VIEWS)
	@mkdir -p $(dir $(RELEASE_SIGNOFF)); rm -f $(RELEASE_RESULT); status=0; \
	  set -o pipefail; signoff run $(RELEASE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(RELEASE_SIGNOFF) 2>&1 \
	    | tee $(RELEASE_SIGNOFF).log || status=1; \
	  verdict=$$(grep -h "^SIGNOFF " $(RELEASE_SIGNOFF).log | tail -1 | cut -d" " -f1-2); \
	  own=PASS; $(MAKE) --no-print-directory own-checks || { own=FAIL; status=1; }; \
	  plan=PASS; $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(RELEASE_DEF) PLACED_CHECK=1 \
	    CHECK_PLACED_DEF=$(RELEASE_BASE)/place/placed.def || { plan=FAIL; status=1; }; \
	  views=PASS; $(MAKE) --no-print-directory check-abstract check-timing-model || { views=FAIL; status=1; }; \
	  $(if $(filter 1.1,$(RELEASE)),$(MAKE) --no-print-directory check-eco-layout || { views=FAIL; status=1; };) \
	  $(if $(filter 2.1,$(RELEASE)),$(REV21_ECO) check-eco-layout || { views=FAIL; status=1; };) \
	  echo "$(RELEASE_NAME): $${verdict:-SIGNOFF did not finish}, own checks $$own, floorplan check $$plan, view checks $$views" \
	    | tee $(RELEASE_RESULT); \
	  exit $$status

# Sign-off of every current hand-off, or of one release when RELEASE is given
# Release 1.2 first rebuilds 1.1.1 and checks it byte for byte, then its own
# flow layout and its slew ECO. Release 2.2 first rebuilds 2.0 and checks it byte for byte.
SIGNOFF_RELEASES := 1.2 2.2
.PHONY: signoff

ifeq ($(origin RELEASE),file)
signoff:
	@status=0; for release in $(SIGNOFF_RELEASES); do \
	  echo "signoff: release $$release"; \
	  $(MAKE) --no-print-directory signoff-release RELEASE=$$release || status=1; \
	done; \
	echo "signoff: results"; \
	for release in $(SIGNOFF_RELEASES); do \
	  result=$$($(MAKE) --no-print-directory -s signoff-result RELEASE=$$release); \
	  echo "signoff: $$result"; \
	  case "$$result" in *"SIGNOFF PASS"*"checks PASS, floorplan check PASS, view checks PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status
else
signoff: signoff-release
endif

.PHONY: signoff-result
signoff-result:
	@if [ -f $(RELEASE_RESULT) ]; then cat $(RELEASE_RESULT); else echo "$(RELEASE_NAME): no result, its layout or views failed to build"; fi

# Base layout of release 1.0
# The final DEF and GDS must be byte for byte those that the 1.0 sign-off judged.
BASE_HASHES := eco/base-1.0.sha256

$(BUILD_DIR)/final/base.ok: $(FINAL_DEF) $(FINAL_GDS) $(BASE_HASHES)
	@set -o pipefail; cd $(BUILD_DIR)/final && sed 's|  .*/|  |' $(CURDIR)/$(BASE_HASHES) | sha256sum --strict -c - | sed 's/^/base 1.0: /'
	@touch $@

.PHONY: base check-base rev1.1-sources rev1.1-synth

base: $(BUILD_DIR)/final/base.ok
check-base: base

# Sources of release 1.1
# A copy of rtl/ and tb/ with the patches of eco/rev1.1 applied, so that rtl/ and tb/ stay those of 1.0.
REV11_PATCHES := eco/rev1.1/rtl.patch eco/rev1.1/bench.patch
REV11_SOURCES := $(REV11_DIR)/src/applied

$(REV11_DIR)/src/inputs.sig: FORCE
	$(call signature,$(wildcard rtl/*.sv tb/*.sv) $(REV11_PATCHES))

$(REV11_SOURCES): $(REV11_DIR)/src/inputs.sig
	rm -rf $(REV11_DIR)/src/rtl $(REV11_DIR)/src/tb
	cp -r rtl tb $(REV11_DIR)/src/
	@for patch in $(REV11_PATCHES); do echo "rev1.1: applying $$patch"; patch -p1 -s -d $(REV11_DIR)/src < $$patch || exit 1; done
	@touch $@

rev1.1-sources: $(REV11_SOURCES)

# The 1.1 netlist from synthesis is only the reference that the patched layout is proved equal to.
rev1.1-synth: $(REV11_SOURCES)
	$(MAKE) --no-print-directory synth BUILD_DIR=$(REV11_DIR) DESIGN_JSON=eco/rev1.1/design.json

# Release 1.1 metal-only ECO
include tools/eco.mk

ECO_PATCH := eco/rev1.1/patch.tcl
ECO_DIR := $(REV11_DIR)/layout
ECO_START := $(BUILD_DIR)/final/$(TOP).odb
ECO_START_DEF := $(BUILD_DIR)/final/$(TOP).def
ECO_START_OK := $(BUILD_DIR)/final/base.ok
# Tie nets of used spares that are routed again whole, where a cut stub would crowd a new pin
ECO_REROUTE :=
ECO_EDITED := $(ECO_DIR)/edited.def
ECO_NETS := $(ECO_DIR)/nets.txt
ECO_MOVES := $(ECO_DIR)/moves.txt
ECO_TRIMMED := $(ECO_DIR)/trimmed.def
ECO_BRANCHES := $(ECO_DIR)/branches.txt
ECO_ROUTE_NETS := $(ECO_DIR)/route_nets.txt
# Layers whose masks the ECO must leave as they are
ECO_FROZEN_LAYERS := V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
ECO_ROUTED := $(ECO_DIR)/routed_nets.def
ECO_DEF := $(ECO_DIR)/$(TOP).def
ECO_DB := $(ECO_DIR)/$(TOP).odb
ECO_GDS := $(ECO_DIR)/$(TOP).gds
export ECO_DIR ECO_PATCH ECO_START WIRING_CHECK

.PHONY: eco eco-layout check-eco-layout test-check-eco-layout test-eco-edit test-eco-trim test-eco-splice

# Give the router 8 threads and the other sessions 4
$(ECO_EDITED) $(ECO_DB) test-eco-edit: private PNR_THREADS = 4

# Start from the released layout, once it is shown byte for byte that of its sign-off
$(ECO_DIR)/inputs.sig: $(ECO_START_OK) FORCE
	$(call signature,$(ECO_START) $(ECO_PATCH) flow/eco_edit.tcl flow/eco_wires.tcl flow/settings.tcl)

$(ECO_EDITED): $(ECO_DIR)/inputs.sig
	$(PNR_RUN) flow/eco_edit.tcl > $(ECO_DIR)/edit.log 2>&1 || { tail -20 $(ECO_DIR)/edit.log; exit 1; }
	@grep "^eco:" $(ECO_DIR)/edit.log

$(ECO_NETS) $(ECO_MOVES) $(ECO_DIR)/dont_touch.txt: $(ECO_EDITED)

# Cut the branches to lost pins, and pick where each gained pin joins its net
$(ECO_TRIMMED): $(ECO_EDITED) $(ECO_MOVES) scripts/eco_trim.py scripts/def_wiring.py scripts/def_statements.py
	python3 scripts/eco_trim.py --edited $(ECO_EDITED) --moves $(ECO_MOVES) --nets $(ECO_NETS) --tech-lef $(TECH_LEF) \
	  --lef $(CELL_LEFS) --frozen $(ECO_FROZEN_LAYERS) --out $(ECO_TRIMMED) --trimmed $(ECO_DIR)/trimmed.txt \
	  --handed $(ECO_DIR)/handed.txt --branches $(ECO_BRANCHES) --route-nets $(ECO_ROUTE_NETS) \
	  $(if $(ECO_REROUTE),--reroute $(ECO_REROUTE))

$(ECO_BRANCHES) $(ECO_ROUTE_NETS) $(ECO_DIR)/trimmed.txt $(ECO_DIR)/handed.txt: $(ECO_TRIMMED)

$(ECO_DIR)/route.sig: $(ECO_TRIMMED) FORCE
	$(call signature,$(ECO_TRIMMED) $(ECO_ROUTE_NETS) $(ECO_BRANCHES) flow/eco_route.tcl flow/eco_settings.tcl flow/settings.tcl)

$(ECO_ROUTED): $(ECO_DIR)/route.sig
	$(PNR_RUN) flow/eco_route.tcl > $(ECO_DIR)/route.log 2>&1 || { tail -20 $(ECO_DIR)/route.log; exit 1; }
	@grep -h "^eco route:\|Number of violations" $(ECO_DIR)/route.log | tail -4

$(ECO_DEF): $(ECO_ROUTED) scripts/eco_splice.py scripts/def_statements.py scripts/def_wiring.py
	python3 scripts/eco_splice.py --edited $(ECO_TRIMMED) --routed $(ECO_ROUTED) --nets $(ECO_ROUTE_NETS) \
	  --branches $(ECO_BRANCHES) --out $@

$(ECO_DIR)/finish.sig: $(ECO_DEF) FORCE
	$(call signature,$(ECO_DEF) $(ECO_DIR)/dont_touch.txt flow/eco_finish.tcl flow/eco_wires.tcl flow/eco_report.tcl tools/eco.mk $(STAGE_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC))

$(ECO_DB): $(ECO_DIR)/finish.sig
	$(PNR_RUN) flow/eco_finish.tcl > $(ECO_DIR)/finish.log 2>&1 || { tail -20 $(ECO_DIR)/finish.log; exit 1; }
	@grep "^eco:" $(ECO_DIR)/finish.log
	MODE=func MODE_SDC=$(FUNC_SDC) $(PNR_RUN) flow/eco_report.tcl > $(ECO_DIR)/report_func.log 2>&1 || { tail -20 $(ECO_DIR)/report_func.log; exit 1; }
	MODE=shift MODE_SDC=$(SHIFT_SDC) $(PNR_RUN) flow/eco_report.tcl > $(ECO_DIR)/report_shift.log 2>&1 || { tail -20 $(ECO_DIR)/report_shift.log; exit 1; }
	@grep -h "^report: eco [a-z]* \(setup\|cells\)" $(ECO_DIR)/report_func.log $(ECO_DIR)/report_shift.log

$(ECO_GDS): $(ECO_DEF) flow/stream.py
	STREAM_DEF=$(ECO_DEF) STREAM_GDS=$@ CELL_GDS="$(CELL_GDS)" klayout -zz -r flow/stream.py > $(ECO_DIR)/stream.log 2>&1 || { tail -20 $(ECO_DIR)/stream.log; exit 1; }
	@grep "^stream:" $(ECO_DIR)/stream.log

# Every net but the new and edited ones, every cell and every pin as in the start, and the frozen layers unchanged
ECO_CHECK_INPUTS = $(ECO_START_DEF) $(ECO_DEF) $(ECO_NETS) $(ECO_MOVES) $(ECO_DIR)/trimmed.txt $(ECO_DIR)/handed.txt \
  $(TECH_LEF) "$(ECO_FROZEN_LAYERS)"

check-eco-layout: $(ECO_DEF)
	python3 scripts/check_eco_layout.py --start $(ECO_START_DEF) --eco $(ECO_DEF) --nets $(ECO_NETS) --moves $(ECO_MOVES) \
	  --trimmed $(ECO_DIR)/trimmed.txt --handed $(ECO_DIR)/handed.txt --tech-lef $(TECH_LEF) --frozen $(ECO_FROZEN_LAYERS)

test-check-eco-layout: $(ECO_DEF)
	tests/check_eco_layout/moved_wire.sh $(ECO_CHECK_INPUTS)
	tests/check_eco_layout/frozen_wire.sh $(ECO_CHECK_INPUTS)
	tests/check_eco_layout/untrimmed_wire.sh $(ECO_CHECK_INPUTS)
	tests/check_eco_layout/lost_handed_path.sh $(ECO_CHECK_INPUTS)
	tests/check_eco_layout/unmoved_pin.sh $(ECO_CHECK_INPUTS)

test-eco-edit:
	PNR_RUN="$(PNR_RUN)" tests/eco_edit/wrong_driver.sh $(ECO_PATCH) $(ECO_DIR)/test

test-eco-trim: $(ECO_EDITED)
	tests/eco_trim/orphan_branch.sh $(ECO_EDITED) $(ECO_MOVES) $(ECO_NETS) $(TECH_LEF) "$(ECO_FROZEN_LAYERS)" $(CELL_LEFS)

test-eco-splice: $(ECO_ROUTED)
	tests/eco_splice/wrong_branch.sh $(ECO_TRIMMED) $(ECO_ROUTED) $(ECO_ROUTE_NETS) $(ECO_BRANCHES)

# The 1.1 DEF and GDS must be byte for byte those that the 1.1 sign-off judged.
ECO_HASHES := eco/rev1.1/layout.sha256

$(ECO_DIR)/rev1.1.ok: $(ECO_DEF) $(ECO_GDS) $(ECO_HASHES)
	@set -o pipefail; cd $(ECO_DIR) && sed 's|  .*/|  |' $(CURDIR)/$(ECO_HASHES) | sha256sum --strict -c - | sed 's/^/eco 1.1: /'
	@touch $@

eco: $(ECO_DB) $(ECO_GDS) check-eco-layout $(ECO_DIR)/rev1.1.ok

# The same stages on another start, for a later release's ECO
eco-layout: $(ECO_DB) $(ECO_GDS) check-eco-layout

# Slack before and after the ECO, both modes, setup at SS and hold at FF
# Each side reads the parasitics of its own whole sign-off run.
ECO_TIMING_DIR := $(REV11_DIR)/timing
BASE_SIGNOFF ?= $(BUILD_DIR)/signoff/full
ECO_SIGNOFF ?= $(BUILD_DIR)/signoff/full-1.1
ECO_TIMING_TABLES := $(foreach side,before after,$(foreach mode,func shift,$(foreach corner,SS FF,$(ECO_TIMING_DIR)/$(side)_$(mode)_$(corner).tsv)))
eco_side = $(word 1,$(subst _, ,$(1)))
eco_db = $(if $(filter before,$(call eco_side,$(1))),$(ECO_START),$(ECO_DB))
eco_run = $(if $(filter before,$(call eco_side,$(1))),$(BASE_SIGNOFF),$(ECO_SIGNOFF))

.PHONY: eco-timing test-eco-timing

# Nets with new wiring: the new nets and every net that gained or lost a pin
ECO_CHANGED := $(ECO_TIMING_DIR)/changed_nets.txt

$(ECO_CHANGED): $(ECO_DB)
	@mkdir -p $(ECO_TIMING_DIR)
	{ cat $(ECO_NETS); awk '{print $$2}' $(ECO_DIR)/moves.txt; } | sort -u > $@
	@echo "eco timing: $$(wc -l < $@) nets with new wiring"

$(ECO_TIMING_DIR)/%.tsv: $(ECO_CHANGED) FORCE
	@mkdir -p $(ECO_TIMING_DIR)
	@REPORT_MODE=$(word 2,$(subst _, ,$*)) REPORT_CORNER=$(word 3,$(subst _, ,$*)) REPORT_TABLE=$@ ECO_NETS=$(ECO_CHANGED) \
	  REPORT_DB=$(call eco_db,$*) SIGNOFF_RUN=$(call eco_run,$*) \
	  $(PNR_RUN) scripts/report_eco_timing.tcl > $(ECO_TIMING_DIR)/$*.log 2>&1 \
	  || { grep "^report eco timing" $(ECO_TIMING_DIR)/$*.log; tail -5 $(ECO_TIMING_DIR)/$*.log; exit 1; }
	@grep "^report eco timing" $(ECO_TIMING_DIR)/$*.log | sed 's/^/$*: /'

# Picture of the ECO area, with the wires of the nets that changed and no other
ECO_PNG := $(ECO_DIR)/eco.png

$(ECO_PNG): $(ECO_DEF) $(ECO_CHANGED) flow/picture_eco.tcl
	PICTURE_DEF=$(ECO_DEF) PICTURE_NETS=$(ECO_CHANGED) PICTURE_PNG=$@ $(VIEW_RUN) flow/picture_eco.tcl > $(ECO_DIR)/picture.log 2>&1 || { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	@grep "^picture:" $(ECO_DIR)/picture.log

.PHONY: eco-picture
eco-picture: $(ECO_PNG)

eco-timing: $(ECO_TIMING_TABLES)
	python3 scripts/compare_eco_timing.py --tables $(ECO_TIMING_DIR) \
	  --wired $$(awk '$$1 == "eco:" && $$2 == "spare" && $$5 == "drives" {print $$3}' $(ECO_DIR)/edit.log)

test-eco-timing:
	tests/eco_timing/moved_slack.sh $(ECO_TIMING_DIR)
	tests/eco_timing/unlisted_endpoint.sh $(ECO_TIMING_DIR)

# Release comparison
# Each release's clock arrivals come from its database and the parasitics of its whole sign-off run, and its
# timing models from its views.
COMPARE_DIR ?= $(BUILD_DIR)/releases
ARRIVALS_NAME ?= $(RELEASE)
ARRIVALS_DB ?= $(RELEASE_DB)
ARRIVALS_SIGNOFF ?= $(RELEASE_SIGNOFF)
RELEASE_A ?= 1.1
RELEASE_B ?= 1.1.1
release_views = $(or $(if $(filter 1.1,$(1)),$(REV11_DIR)),$(if $(filter 1.1.1,$(1)),$(REV111_DIR)),$(if $(filter 1.2,$(1)),$(REV12_DIR)),$(if $(filter 2.0,$(1)),$(REV20_DIR)),$(if $(filter 2.1,$(1)),$(REV21_DIR)),$(if $(filter 2.2,$(1)),$(REV22_DIR)),no-views-of-$(1))/views
VIEWS_A ?= $(call release_views,$(RELEASE_A))
VIEWS_B ?= $(call release_views,$(RELEASE_B))
ARRIVAL_TOLERANCE ?= 15

.PHONY: arrivals compare-arrivals compare-models test-compare-releases

arrivals: private PNR_THREADS = 4
arrivals:
	@mkdir -p $(COMPARE_DIR)
	@for corner in SS FF; do \
	  log=$(COMPARE_DIR)/arrivals_$(ARRIVALS_NAME)_$$corner.log; \
	  REPORT_MODE=func REPORT_CORNER=$$corner REPORT_DB=$(ARRIVALS_DB) SIGNOFF_RUN=$(ARRIVALS_SIGNOFF) \
	    REPORT_TABLE=$(COMPARE_DIR)/arrivals_$(ARRIVALS_NAME)_$$corner.tsv $(PNR_RUN) scripts/report_arrivals.tcl > $$log 2>&1 \
	    || { grep "^report arrivals" $$log; tail -5 $$log; exit 1; }; \
	  grep "^report arrivals: \(clk_core\|hclk\) [a-z]* at" $$log; \
	done

compare-arrivals:
	python3 scripts/compare_releases.py arrivals --names $(RELEASE_A) $(RELEASE_B) --tolerance-ps $(ARRIVAL_TOLERANCE) \
	  --a $(COMPARE_DIR)/arrivals_$(RELEASE_A)_SS.tsv $(COMPARE_DIR)/arrivals_$(RELEASE_A)_FF.tsv \
	  --b $(COMPARE_DIR)/arrivals_$(RELEASE_B)_SS.tsv $(COMPARE_DIR)/arrivals_$(RELEASE_B)_FF.tsv \
	  --table $(COMPARE_DIR)/arrivals_$(RELEASE_A)_$(RELEASE_B).txt

compare-models:
	python3 scripts/compare_releases.py models --names $(RELEASE_A) $(RELEASE_B) --a $(VIEWS_A) --b $(VIEWS_B) --top $(TOP) \
	  --table $(COMPARE_DIR)/models_$(RELEASE_A)_$(RELEASE_B).txt

test-compare-releases:
	tests/compare_releases/shifted_arrivals.sh $(COMPARE_DIR)/arrivals_$(RELEASE_A)_SS.tsv $(COMPARE_DIR)/tests
	tests/compare_releases/dropped_arc.sh $(VIEWS_A) $(TOP) $(COMPARE_DIR)/tests

# Testbench from many random start states, outside CI
# By default the 1.1 sources that release 1.1.1 reads, reset_core from 200 start states and every other run from 30.
SEEDS_DESIGN ?= eco/rev1.1.1/design.json
SEEDS_NAME ?= 1.1.1
SEEDS_OUT ?= $(BUILD_DIR)/bench_seeds/$(SEEDS_NAME)
SEEDS_JOBS ?= 12
SEEDS_RANGE ?= 1-30
SEEDS_RESET_CORE ?= 1-200
BENCH_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

.PHONY: bench-seeds test-bench-seeds

bench-seeds: $(REV11_SOURCES)
	SIM_SEED_RUN=$(SIM_SEED_RUN) python3 -u scripts/bench_seeds.py --design $(SEEDS_DESIGN) --label "$(SEEDS_NAME)" \
	  --seeds $(SEEDS_RANGE) --run-seeds test=reset_core=$(SEEDS_RESET_CORE) --jobs $(SEEDS_JOBS) \
	  --models $(BENCH_CELL_MODELS) --out $(SEEDS_OUT)

test-bench-seeds: $(REV11_SOURCES)
	SIM_SEED_RUN=$(SIM_SEED_RUN) tests/bench_seeds/short_reset.sh $(SEEDS_DESIGN) $(BUILD_DIR)/bench_seeds/test $(BENCH_CELL_MODELS)

# Release 1.1.1: a new layout of the 1.1 RTL
# The 1.1 sources go through the 1.0 flow again in a folder of their own, with the chains ordered along the
# clock tree ahead of the hold repairs and the margins of flow/settings-1.1.1.tcl.
REV111_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(REV111_DIR) DESIGN_JSON=eco/rev1.1.1/design.json LAYOUT_RELEASE=1.1.1

.PHONY: rev1.1.1-cts rev1.1.1-route rev1.1.1-layout

rev1.1.1-cts: $(REV11_SOURCES)
	$(REV111_MAKE) cts

rev1.1.1-route: $(REV11_SOURCES)
	$(REV111_MAKE) route

# The final DEF and GDS must be byte for byte those that the 1.1.1 sign-off judged.
REV111_HASHES := eco/rev1.1.1/layout.sha256

rev1.1.1-layout: $(REV11_SOURCES)
	$(REV111_MAKE) place gds
	@set -o pipefail; cd $(REV111_DIR)/final && sed 's|  .*/|  |' $(CURDIR)/$(REV111_HASHES) | sha256sum --strict -c - | sed 's/^/release 1.1.1: /'

# Release 2.0: the 1.25 GHz grade
# The 2.0 sources are the 1.1 sources with the patches of eco/rev2.0 applied to a copy, and they are timed under the
# 2.0 constraints. The baseline is the 1.1 RTL synthesized and placed at 0.8 ns on the 1.x floorplan.
REV20_BASELINE_DIR := $(BUILD_DIR)/rev2.0-baseline
FUNC_SDC_20 := constraints/func-2.0.sdc
SHIFT_SDC_20 := constraints/shift-2.0.sdc

REV20_PATCHES := $(REV11_PATCHES) $(sort $(wildcard eco/rev2.0/*.patch))
REV20_SOURCES := $(REV20_DIR)/src/applied
# Synthesis maps to LVT by default and takes SLVT where a path needs it. The repairs may also take RVT buffers, as
# in 1.x: with RVT barred there, the slew repair took a hold delay cell as the scan_clk buffer.
REV20_SYNTH_DONT_USE = $(SYNTH_DONT_USE) *_ASAP7_75t_R
REV20_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(REV20_DIR) DESIGN_JSON=eco/rev2.0/design.json LAYOUT_RELEASE=2.0 \
  FUNC_SDC=$(FUNC_SDC_20) SHIFT_SDC=$(SHIFT_SDC_20) SYNTH_DONT_USE="$(REV20_SYNTH_DONT_USE)"

.PHONY: rev2.0-sources rev2.0-synth rev2.0-global rev2.0-place rev2.0-cts rev2.0-layout ir-placed test-ir-placed rev2.0-baseline endpoint-slack test-unit-slack

$(REV20_DIR)/src/inputs.sig: FORCE
	$(call signature,$(wildcard rtl/*.sv tb/*.sv) $(REV20_PATCHES))

$(REV20_SOURCES): $(REV20_DIR)/src/inputs.sig
	rm -rf $(REV20_DIR)/src/rtl $(REV20_DIR)/src/tb
	cp -r rtl tb $(REV20_DIR)/src/
	@for patch in $(REV20_PATCHES); do echo "rev2.0: applying $$patch"; patch -p1 -s -d $(REV20_DIR)/src < $$patch || exit 1; done
	touch $@

rev2.0-sources: $(REV20_SOURCES)

rev2.0-synth: $(REV20_SOURCES)
	$(REV20_MAKE) synth

rev2.0-global: $(REV20_SOURCES)
	$(REV20_MAKE) global

# The final DEF and GDS must be byte for byte those that the 2.0 release run judged.
REV20_HASHES := eco/rev2.0/layout.sha256

rev2.0-layout: $(REV20_SOURCES)
	$(REV20_MAKE) place gds
	@set -o pipefail; cd $(REV20_DIR)/final && sed 's|  .*/|  |' $(CURDIR)/$(REV20_HASHES) | sha256sum --strict -c - | sed 's/^/release 2.0: /'

rev2.0-cts: $(REV20_SOURCES)
	$(REV20_MAKE) cts

rev2.0-place: $(REV20_SOURCES)
	$(REV20_MAKE) place check-floorplan ir-placed
	$(MAKE) --no-print-directory endpoint-slack ENDPOINT_DB=$(REV20_DIR)/place/placed.odb ENDPOINT_SDC=$(FUNC_SDC_20)
	$(MAKE) --no-print-directory $(REV20_DIR)/place/floorplan.png

# Release 2.1: configuration safe under any reset order
# The 2.1 sources are the 2.0 sources with the patches of eco/rev2.1 applied to a copy. The layout is an ECO on the
# 2.0 final database.
REV21_PATCHES := $(REV20_PATCHES) $(sort $(wildcard eco/rev2.1/*.patch))
REV21_SOURCES := $(REV21_DIR)/src/applied
REV21_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(REV21_DIR) DESIGN_JSON=eco/rev2.1/design.json LAYOUT_RELEASE=2.0 \
  FUNC_SDC=$(FUNC_SDC_20) SHIFT_SDC=$(SHIFT_SDC_20) SYNTH_DONT_USE="$(REV20_SYNTH_DONT_USE)"

.PHONY: rev2.1-sources rev2.1-synth

$(REV21_DIR)/src/inputs.sig: FORCE
	$(call signature,$(wildcard rtl/*.sv tb/*.sv) $(REV21_PATCHES))

$(REV21_SOURCES): $(REV21_DIR)/src/inputs.sig
	rm -rf $(REV21_DIR)/src/rtl $(REV21_DIR)/src/tb
	cp -r rtl tb $(REV21_DIR)/src/
	@for patch in $(REV21_PATCHES); do echo "rev2.1: applying $$patch"; patch -p1 -s -d $(REV21_DIR)/src < $$patch || exit 1; done
	touch $@

rev2.1-sources: $(REV21_SOURCES)

rev2.1-synth: $(REV21_SOURCES)
	$(REV21_MAKE) synth

# The ECO starts from the 2.0 final layout once its hashes are those of the 2.0 release run
$(REV20_DIR)/final/rev2.0.ok: FORCE
	$(MAKE) --no-print-directory rev2.0-layout
	@touch $@

REV21_ECO = $(MAKE) --no-print-directory ECO_PATCH=eco/rev2.1/patch.tcl ECO_DIR=$(REV21_DIR)/layout \
  ECO_START=$(REV20_DIR)/final/$(TOP).odb ECO_START_DEF=$(REV20_DIR)/final/$(TOP).def ECO_START_OK=$(REV20_DIR)/final/rev2.0.ok \
  FUNC_SDC=$(FUNC_SDC_20) SHIFT_SDC=$(SHIFT_SDC_20) LAYOUT_RELEASE=2.0 \
  ECO_FROZEN_LAYERS="$(REV21_FROZEN_LAYERS)" ECO_REROUTE=spare_16_low_8
# Release 2.1 keeps the base layers and every layer from V4 up. The scan-in tie of the spare hclk flop climbs to
# M4, and its stub would crowd the new scan-in branch, so that tie net is routed again on M2 and M3.
REV21_FROZEN_LAYERS := V4 M5 V5 M6 V6 M7 V7 M8 V8 M9

# Slack of 2.0 and 2.1 at sign-off, each from the parasitics of its own whole sign-off run, and the ECO area
.PHONY: rev2.1-eco-timing rev2.1-eco-picture
# The tables read only each run's parasitics, so a run of the 2.0 parasitics alone can stand for the whole one.
REV20_SIGNOFF ?= $(SIGNOFF_OUT)/full-2.0
rev2.1-eco-timing:
	$(REV21_ECO) eco-timing ECO_TIMING_DIR=$(REV21_DIR)/timing BASE_SIGNOFF=$(REV20_SIGNOFF) ECO_SIGNOFF=$(SIGNOFF_OUT)/full-2.1

rev2.1-eco-picture:
	$(REV21_ECO) eco-picture ECO_TIMING_DIR=$(REV21_DIR)/timing

.PHONY: rev2.1-eco rev2.1-eco-edit rev2.1-equivalence eco-equivalence
# The ECO's DEF and GDS must be byte for byte those that the 2.1 sign-off judged.
REV21_HASHES := eco/rev2.1/layout.sha256

rev2.1-eco: $(REV21_SOURCES)
	$(REV21_ECO) eco-layout
	$(MAKE) --no-print-directory $(REV21_DIR)/layout/scan_chains.txt
	@set -o pipefail; cd $(REV21_DIR)/layout && sed 's|  .*/|  |' $(CURDIR)/$(REV21_HASHES) | sha256sum --strict -c - | sed 's/^/release 2.1: /'

# Chain record of the ECO layout: the 2.0 record with each chain that took a flop one longer
$(REV21_DIR)/layout/scan_chains.txt: $(REV21_DIR)/layout/edited.def scripts/eco_chains.py scripts/scan_wire.py
	python3 scripts/scan_wire.py --def $(REV20_DIR)/final/$(TOP).def --label 2.0 --write-chains $(REV21_DIR)/layout/start_chains.txt \
	  > $(REV21_DIR)/layout/start_chains.log || { tail -5 $(REV21_DIR)/layout/start_chains.log; exit 1; }
	python3 scripts/eco_chains.py --record $(REV20_DIR)/cts/scan_chains.txt --order $(REV21_DIR)/layout/start_chains.txt \
	  --edit-log $(REV21_DIR)/layout/edit.log --out $@

rev2.1-equivalence: $(REV21_SOURCES)
	$(REV21_MAKE) eco-equivalence ECO_NETLIST=$(REV21_DIR)/layout/$(TOP).v ECO_HINTS=$(REV20_DIR)/synth EQ_THREADS=4

rev2.1-eco-edit: $(REV21_SOURCES)
	$(REV21_ECO) $(REV21_DIR)/layout/edited.def

# Releases 1.2 and 2.2: the catch-up scan hands over at an odd write point
# The 1.2 sources are the 1.1 sources and the 2.2 sources the 2.1 sources, each with the patches of its own folder
# applied to a copy. Both are laid out anew, 1.2 by the 1.1.1 flow and 2.2 by the 2.0 flow.
REV12_PATCHES := $(REV11_PATCHES) $(sort $(wildcard eco/rev1.2/*.patch))
REV12_SOURCES := $(REV12_DIR)/src/applied
REV12_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(REV12_DIR) DESIGN_JSON=eco/rev1.2/design.json LAYOUT_RELEASE=1.1.1
REV22_PATCHES := $(REV21_PATCHES) $(sort $(wildcard eco/rev2.2/*.patch))
REV22_SOURCES := $(REV22_DIR)/src/applied
REV22_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(REV22_DIR) DESIGN_JSON=eco/rev2.2/design.json LAYOUT_RELEASE=2.0 \
  FUNC_SDC=$(FUNC_SDC_20) SHIFT_SDC=$(SHIFT_SDC_20) SYNTH_DONT_USE="$(REV20_SYNTH_DONT_USE)"

.PHONY: rev1.2-sources rev1.2-synth rev1.2-place rev1.2-layout rev2.2-sources rev2.2-synth rev2.2-place rev2.2-layout

$(REV12_DIR)/src/inputs.sig: FORCE
	$(call signature,$(wildcard rtl/*.sv tb/*.sv) $(REV12_PATCHES))

$(REV12_SOURCES): $(REV12_DIR)/src/inputs.sig
	rm -rf $(REV12_DIR)/src/rtl $(REV12_DIR)/src/tb
	cp -r rtl tb $(REV12_DIR)/src/
	@for patch in $(REV12_PATCHES); do echo "rev1.2: applying $$patch"; patch -p1 -s -d $(REV12_DIR)/src < $$patch || exit 1; done
	touch $@

$(REV22_DIR)/src/inputs.sig: FORCE
	$(call signature,$(wildcard rtl/*.sv tb/*.sv) $(REV22_PATCHES))

$(REV22_SOURCES): $(REV22_DIR)/src/inputs.sig
	rm -rf $(REV22_DIR)/src/rtl $(REV22_DIR)/src/tb
	cp -r rtl tb $(REV22_DIR)/src/
	@for patch in $(REV22_PATCHES); do echo "rev2.2: applying $$patch"; patch -p1 -s -d $(REV22_DIR)/src < $$patch || exit 1; done
	touch $@

rev1.2-sources: $(REV12_SOURCES)

rev2.2-sources: $(REV22_SOURCES)

rev1.2-synth: $(REV12_SOURCES)
	$(REV12_MAKE) synth

rev2.2-synth: $(REV22_SOURCES)
	$(REV22_MAKE) synth

rev1.2-place: $(REV12_SOURCES)
	$(REV12_MAKE) place check-floorplan

rev2.2-place: $(REV22_SOURCES)
	$(REV22_MAKE) place check-floorplan ir-placed
	$(MAKE) --no-print-directory endpoint-slack ENDPOINT_DB=$(REV22_DIR)/place/placed.odb ENDPOINT_SDC=$(FUNC_SDC_20)

# The final DEF and GDS must be byte for byte those that each release's sign-off judged.
REV12_HASHES := eco/rev1.2/layout.sha256
REV22_HASHES := eco/rev2.2/layout.sha256

REV12_BASE_HASHES := eco/rev1.2/routed.sha256

# The 1.2 flow's own layout, before the slew ECO
$(REV12_DIR)/final/rev1.2.ok: $(REV12_SOURCES) FORCE
	$(REV12_MAKE) place gds
	@set -o pipefail; cd $(REV12_DIR)/final && sed 's|  .*/|  |' $(CURDIR)/$(REV12_BASE_HASHES) | sha256sum --strict -c - | sed 's/^/release 1.2 routed: /'
	@touch $@

# Slew ECO on the routed 1.2 layout: repeaters on the long scan_in nets (flow/eco_slew_settings.tcl)
REV12_ECO_DIR := $(REV12_DIR)/eco_slew
REV12_ECO_DB := $(REV12_ECO_DIR)/$(TOP).odb
REV12_ECO_DEF := $(REV12_ECO_DIR)/$(TOP).def
REV12_ECO_GDS := $(REV12_ECO_DIR)/$(TOP).gds

$(REV12_ECO_DIR)/inputs.sig: $(REV12_DIR)/final/rev1.2.ok FORCE
	$(call signature,$(REV12_DIR)/final/$(TOP).odb flow/eco_slew.tcl flow/eco_slew_settings.tcl $(STAGE_SCRIPTS) $(FUNC_SDC))

$(REV12_ECO_DB): $(REV12_ECO_DIR)/inputs.sig
	BUILD_DIR=$(REV12_DIR) SLEW_ECO_DIR=$(REV12_ECO_DIR) SLEW_ECO_START=$(REV12_DIR)/final/$(TOP).odb \
	  $(PNR_RUN) flow/eco_slew.tcl > $(REV12_ECO_DIR)/eco.log 2>&1 || { tail -20 $(REV12_ECO_DIR)/eco.log; exit 1; }
	@grep -h "^eco slew:\|^report:" $(REV12_ECO_DIR)/eco.log | grep -v "repeater .* at "

$(REV12_ECO_DEF): $(REV12_ECO_DB)

$(REV12_ECO_GDS): $(REV12_ECO_DB) $(REV12_ECO_DEF) flow/stream.py
	STREAM_DEF=$(REV12_ECO_DEF) STREAM_GDS=$@ CELL_GDS="$(CELL_GDS)" klayout -zz -r flow/stream.py > $(REV12_ECO_DIR)/stream.log 2>&1 || { tail -20 $(REV12_ECO_DIR)/stream.log; exit 1; }
	@grep "^stream:" $(REV12_ECO_DIR)/stream.log

$(REV12_ECO_DIR)/routed.png: $(REV12_ECO_DB) $(REV12_ECO_DEF) flow/picture_routed.tcl
	PICTURE_DEF=$(REV12_ECO_DEF) PICTURE_PNG=$@ $(VIEW_RUN) flow/picture_routed.tcl > $(REV12_ECO_DIR)/picture.log 2>&1 || { tail -20 $(REV12_ECO_DIR)/picture.log; exit 1; }

# Picture of the repeaters and the nets with new wiring
$(REV12_ECO_DIR)/eco.png: $(REV12_ECO_DB) $(REV12_ECO_DEF) flow/picture_eco.tcl
	PICTURE_DEF=$(REV12_ECO_DEF) PICTURE_NETS=$(REV12_ECO_DIR)/nets.txt PICTURE_PNG=$@ $(VIEW_RUN) flow/picture_eco.tcl > $(REV12_ECO_DIR)/picture_eco.log 2>&1 || { tail -20 $(REV12_ECO_DIR)/picture_eco.log; exit 1; }

.PHONY: rev1.2-eco test-eco-slew
test-eco-slew: $(REV12_DIR)/final/rev1.2.ok
	BUILD_DIR=$(REV12_DIR) PNR_RUN="$(PNR_RUN)" tests/eco_slew/long_segment.sh $(REV12_DIR)/final/$(TOP).odb $(REV12_DIR)/test_eco_slew

rev1.2-eco: $(REV12_ECO_GDS) $(REV12_ECO_DIR)/routed.png $(REV12_ECO_DIR)/eco.png

rev1.2-layout: $(REV12_SOURCES)
	$(MAKE) --no-print-directory rev1.2-eco
	@set -o pipefail; cd $(REV12_ECO_DIR) && sed 's|  .*/|  |' $(CURDIR)/$(REV12_HASHES) | sha256sum --strict -c - | sed 's/^/release 1.2: /'

rev2.2-layout: $(REV22_SOURCES)
	$(REV22_MAKE) place gds
	@set -o pipefail; cd $(REV22_DIR)/final && sed 's|  .*/|  |' $(CURDIR)/$(REV22_HASHES) | sha256sum --strict -c - | sed 's/^/release 2.2: /'

# The search of 2.2 against that of 1.2, cycle by cycle, in every run of the 1.2 testbench
# Both hold a half take back in the cycle after a load, so the two grades search alike.
.PHONY: rev2.2-compare test-rev2.2-compare

rev2.2-compare: $(REV12_SOURCES) $(REV22_SOURCES)
	@mkdir -p $(COMPARE_DIR)
	@python3 -u scripts/unit_compare.py --design eco/rev1.2/design.json --reference $(REV12_DIR)/src \
	  --candidate $(REV22_DIR)/src --instance u_search $(COMPARE_OPTIONS_u_search) --simulators $(COMPARE_SIMULATORS) \
	  --work $(COMPARE_DIR)/rev2.2_u_search > $(COMPARE_DIR)/rev2.2_u_search.log 2>&1 \
	  || { grep "mismatch\|FAIL\|port " $(COMPARE_DIR)/rev2.2_u_search.log | head -20; exit 1; }
	@grep "^unit compare: \(expected\|delayed\|excluded\)\|runs, \|^unit compare: PASS" $(COMPARE_DIR)/rev2.2_u_search.log

# The 2.1 search, which waits at an odd write point, must differ from the 1.2 search
test-rev2.2-compare: $(REV12_SOURCES) $(REV21_SOURCES)
	@mkdir -p $(COMPARE_DIR)
	! python3 -u scripts/unit_compare.py --design eco/rev1.2/design.json --reference $(REV12_DIR)/src \
	  --candidate $(REV21_DIR)/src --instance u_search $(COMPARE_OPTIONS_u_search) --simulators $(COMPARE_SIMULATORS) \
	  --work $(COMPARE_DIR)/rev2.1_u_search > $(COMPARE_DIR)/rev2.1_u_search.log 2>&1
	@grep "^unit compare: FAIL" $(COMPARE_DIR)/rev2.1_u_search.log

# Stream held still at an odd write point: 1.1.1 and 2.1 fail the run, 1.2 and 2.2 pass it
STREAM_STOP := tests/stream_stop/odd_write_point.sh
STREAM_STOP_OUT := $(BUILD_DIR)/stream_stop
.PHONY: test-stream-stop test-stream-stop-verilator

test-stream-stop: $(REV11_SOURCES) $(REV21_SOURCES) $(REV12_SOURCES) $(REV22_SOURCES)
	$(STREAM_STOP) eco/rev1.1.1/design.json $(REV11_DIR)/src fourstate fail $(STREAM_STOP_OUT)/1.1.1-fourstate
	$(STREAM_STOP) eco/rev2.1/design.json $(REV21_DIR)/src fourstate fail $(STREAM_STOP_OUT)/2.1-fourstate
	$(STREAM_STOP) eco/rev1.2/design.json $(REV12_DIR)/src fourstate pass $(STREAM_STOP_OUT)/1.2-fourstate
	$(STREAM_STOP) eco/rev2.2/design.json $(REV22_DIR)/src fourstate pass $(STREAM_STOP_OUT)/2.2-fourstate

test-stream-stop-verilator: $(REV11_SOURCES) $(REV21_SOURCES) $(REV12_SOURCES) $(REV22_SOURCES)
	$(STREAM_STOP) eco/rev1.1.1/design.json $(REV11_DIR)/src verilator fail $(STREAM_STOP_OUT)/1.1.1-verilator
	$(STREAM_STOP) eco/rev2.1/design.json $(REV21_DIR)/src verilator fail $(STREAM_STOP_OUT)/2.1-verilator
	$(STREAM_STOP) eco/rev1.2/design.json $(REV12_DIR)/src verilator pass $(STREAM_STOP_OUT)/1.2-verilator
	$(STREAM_STOP) eco/rev2.2/design.json $(REV22_DIR)/src verilator pass $(STREAM_STOP_OUT)/2.2-verilator

# Power-up reset-order grid, one random-start simulation per point, judged by the 2.1 load rule
RESET_GRID_DESIGN ?= eco/rev2.1/design.json
RESET_GRID_OPTIONS ?=
RESET_GRID_OUT ?= $(BUILD_DIR)/reset_grid/full
RESET_GRID_JOBS ?=

.PHONY: reset-grid test-reset-grid rev2.1-reset-grid latest-time test-latest-time

reset-grid: $(REV20_SOURCES) $(REV21_SOURCES)
	SIM_SEED_RUN=$(SIM_SEED_RUN) python3 -u scripts/reset_grid.py --design $(RESET_GRID_DESIGN) \
	  --out $(RESET_GRID_OUT) $(RESET_GRID_OPTIONS)

# The grid on 2.1 and its ECO netlist, and on 2.0, which keeps the overlap rule and must fail
rev2.1-reset-grid: $(REV20_SOURCES) $(REV21_SOURCES)
	$(MAKE) --no-print-directory reset-grid RESET_GRID_OUT=$(BUILD_DIR)/reset_grid/full-2.1
	$(MAKE) --no-print-directory reset-grid RESET_GRID_OUT=$(BUILD_DIR)/reset_grid/netlist-2.1 \
	  RESET_GRID_OPTIONS="--netlist $(REV21_DIR)/layout/$(TOP).v --cell-models $(PLATFORM_DIR)/verilog/stdcell --subset ci"
	! $(MAKE) --no-print-directory reset-grid RESET_GRID_DESIGN=eco/rev2.0/design.json RESET_GRID_OUT=$(BUILD_DIR)/reset_grid/full-2.0

# The grid on 2.2, which keeps the 2.1 crossing, and the CI subset on its final netlist
.PHONY: rev2.2-reset-grid
rev2.2-reset-grid: $(REV22_SOURCES)
	$(MAKE) --no-print-directory reset-grid RESET_GRID_DESIGN=eco/rev2.2/design.json RESET_GRID_OUT=$(BUILD_DIR)/reset_grid/full-2.2 \
	  RESET_GRID_OPTIONS="$(RESET_GRID_JOBS)"
	$(MAKE) --no-print-directory reset-grid RESET_GRID_DESIGN=eco/rev2.2/design.json RESET_GRID_OUT=$(BUILD_DIR)/reset_grid/netlist-2.2 \
	  RESET_GRID_OPTIONS="$(RESET_GRID_JOBS) --netlist $(REV22_DIR)/final/$(TOP).v --cell-models $(PLATFORM_DIR)/verilog/stdcell --subset ci"

test-reset-grid: $(REV20_SOURCES) $(REV21_SOURCES)
	SIM_SEED_RUN=$(SIM_SEED_RUN) tests/reset_grid/fails_on_2.0.sh $(BUILD_DIR)/reset_grid/test

# Latest-time table of the 2.1 crossing under any reset order
latest-time:
	python3 scripts/latest_time.py

test-latest-time:
	tests/latest_time/short_margin.sh

# Seed sweep of the random testbench run
SWEEP_RELEASE ?= 2.1
SWEEP_SIMULATOR ?= verilator
SWEEP_SEEDS ?= $(if $(filter verilator,$(SWEEP_SIMULATOR)),1-2000,1-1000)
SWEEP_DESIGN = eco/rev$(SWEEP_RELEASE)/design.json
.PHONY: seed-sweep test-seed-sweep

seed-sweep: $(REV11_SOURCES) $(REV20_SOURCES) $(REV21_SOURCES)
	python3 -u scripts/seed_sweep.py --design $(SWEEP_DESIGN) --simulator $(SWEEP_SIMULATOR) --seeds $(SWEEP_SEEDS) \
	  --label $(SWEEP_RELEASE) --out $(BUILD_DIR)/seed_sweep/$(SWEEP_RELEASE)-$(SWEEP_SIMULATOR)

test-seed-sweep: $(REV21_SOURCES)
	tests/seed_sweep/no_verdict.sh eco/rev2.1/design.json $(REV21_DIR)/src $(BUILD_DIR)/seed_sweep/test

# The 2.1 configuration crossing against its 2.0 unit, in every run of the 2.0 testbench
# Outside a request held across a core reset alone the candidate equals 2.0. Inside it the checker expects busy,
# one load after CORE_READY is back and the bundle that 2.0 loaded.
CFG_WINDOW := drava_trg_tb.dut.u_cfg_sync.u_window
COMPARE_OPTIONS_cfg_sync := --instance u_cfg_sync --clock core_clock --reset rst_core --checker tb/trg_cfg_sync_window.sv \
  --expect "busy=$(CFG_WINDOW).active ? 1'b1 : ref" \
  --expect "cfg_load=$(CFG_WINDOW).active ? $(CFG_WINDOW).load_expected : ref" \
  --expect "cfg_bundle=$(CFG_WINDOW).active ? $(CFG_WINDOW).bundle_expected : ref"

.PHONY: rev2.1-compare test-cfg-sync-window

rev2.1-compare: $(REV20_SOURCES) $(REV21_SOURCES)
	@mkdir -p $(COMPARE_DIR)
	@python3 -u scripts/unit_compare.py --design eco/rev2.0/design.json --reference $(REV20_DIR)/src \
	  --candidate $(REV21_DIR)/src/rtl $(COMPARE_OPTIONS_cfg_sync) --simulators $(COMPARE_SIMULATORS) \
	  --work $(COMPARE_DIR)/rev2.1_cfg_sync > $(COMPARE_DIR)/rev2.1_cfg_sync.log 2>&1 \
	  || { grep "mismatch\|FAIL\|port \|cfg window" $(COMPARE_DIR)/rev2.1_cfg_sync.log | head -20; exit 1; }
	@grep "^unit compare: \(expected\|checker\)\|runs, \|^unit compare: PASS" $(COMPARE_DIR)/rev2.1_cfg_sync.log
	@grep -h "^cfg window: [0-9]* closed" $(COMPARE_DIR)/rev2.1_cfg_sync/*/logs/*.log

test-cfg-sync-window: $(REV20_SOURCES) $(REV21_SOURCES)
	tests/unit_compare/cfg_sync_window.sh $(COMPARE_DIR)/cfg_sync_window $(COMPARE_SIMULATORS) $(COMPARE_OPTIONS_cfg_sync)

# Failing cases of the 2.1 ECO's own scripts, on the 2.0 final layout
.PHONY: test-rev2.1-eco
test-rev2.1-eco: $(REV21_DIR)/layout/scan_chains.txt
	PNR_RUN="$(PNR_RUN)" ECO_START=$(REV20_DIR)/final/$(TOP).odb tests/eco_edit/unlinked_flop.sh eco/rev2.1/patch.tcl $(REV21_DIR)/layout/test_unlinked
	tests/eco_chains/unchained_cell.sh $(REV20_DIR)/cts/scan_chains.txt $(REV21_DIR)/layout/start_chains.txt \
	  $(REV21_DIR)/layout/edit.log $(REV21_DIR)/layout/test_chains

# Static IR drop of the placed grid before the tree
IR_PLACED_SETTINGS ?= flow/settings-2.0.tcl

ir-placed: $(PLACED_DB)
	RELEASE_SETTINGS=$(IR_PLACED_SETTINGS) STAGE_SCRIPT=flow/ir_placed.tcl $(PNR_RUN) flow/release_stage.tcl \
	  > $(BUILD_DIR)/place/ir.log 2>&1 || { grep "^ir placed" $(BUILD_DIR)/place/ir.log; tail -5 $(BUILD_DIR)/place/ir.log; exit 1; }
	@grep "^ir placed" $(BUILD_DIR)/place/ir.log

test-ir-placed: $(PLACED_DB)
	PNR_RUN="$(PNR_RUN)" tests/ir_placed/heavy_srams.sh $(IR_PLACED_SETTINGS) $(BUILD_DIR)

# Placement picture of 2.0 with the units in colour
$(REV20_DIR)/place/floorplan.png: $(REV20_DIR)/place/placed.def flow/picture_floorplan.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(VIEW_RUN) flow/picture_floorplan.tcl > $(REV20_DIR)/place/floorplan.log 2>&1 \
	  || { tail -20 $(REV20_DIR)/place/floorplan.log; exit 1; }

rev2.0-baseline: $(REV11_SOURCES)
	$(MAKE) --no-print-directory global place BUILD_DIR=$(REV20_BASELINE_DIR) DESIGN_JSON=eco/rev1.1/design.json \
	  FUNC_SDC=$(FUNC_SDC_20) SHIFT_SDC=$(SHIFT_SDC_20)
	$(MAKE) --no-print-directory endpoint-slack ENDPOINT_DB=$(REV20_BASELINE_DIR)/place/global.odb ENDPOINT_SDC=$(FUNC_SDC_20)
	$(MAKE) --no-print-directory endpoint-slack ENDPOINT_DB=$(REV20_BASELINE_DIR)/place/placed.odb ENDPOINT_SDC=$(FUNC_SDC_20)

# Each restructured unit of 2.0 against its 1.1 unit, cycle by cycle, in every testbench run
# Retirement sends each event one cycle later, through the stage added to the interpolation, and is empty
# when 1.1's retirement is empty and was holding no event in its last two stages at the edge before.
COMPARE_SIMULATORS ?= fourstate,verilator
COMPARE_DIR := $(BUILD_DIR)/compare
RETIRE_PATH := drava_trg_tb.dut.u_retire
COMPARE_OPTIONS_u_retire := --delay event0=1 --delay event1=1 --delay ts_valid0=1 --delay ts_valid1=1 \
  --delay ts_event0=1 --delay ts_event1=1 \
  --expect "retire_empty=ref && ((past($(RETIRE_PATH).recip_valid) == '0 && past($(RETIRE_PATH).word_valid) == '0) || past($(RETIRE_PATH).rst))"
COMPARE_UNITS := u_retire u_search u_ring u_ingest

.PHONY: rev2.0-compare test-unit-compare

rev2.0-compare: $(REV20_SOURCES) $(REV11_SOURCES)
	@failed=""; for unit in $(COMPARE_UNITS); do \
	  $(MAKE) --no-print-directory compare-$$unit || failed="$$failed $$unit"; \
	done; if [ -n "$$failed" ]; then echo "rev2.0 compare: FAIL$$failed"; exit 1; fi; echo "rev2.0 compare: PASS"

compare-%: $(REV20_SOURCES) $(REV11_SOURCES)
	@mkdir -p $(COMPARE_DIR)
	@echo "rev2.0 compare: $*"
	@python3 -u scripts/unit_compare.py --candidate $(REV20_DIR)/src --instance $* --simulators $(COMPARE_SIMULATORS) \
	  $(COMPARE_OPTIONS_$*) --work $(COMPARE_DIR)/$* > $(COMPARE_DIR)/$*.log 2>&1 \
	  || { grep "mismatch\|FAIL\|port " $(COMPARE_DIR)/$*.log | head -20; exit 1; }
	@grep "^unit compare: \(expected\|delayed\|excluded\)\|runs, \|^unit compare: PASS" $(COMPARE_DIR)/$*.log

test-unit-compare: $(REV11_SOURCES)
	tests/unit_compare/wrong_unit.sh $(COMPARE_DIR)/wrong_unit $(COMPARE_SIMULATORS)

# The search equals its 1.1 unit only for the block count and spacing that ingest gives it, which the checker
# asserts at the search's inputs in every run of its comparison.
COMPARE_OPTIONS_u_search := --checker tb/trg_search_inputs.sv

# Failing cases of the survivor covers and the search's input checker, on copies of the sources
# The two crossing survivors of 2.1 and 2.2 cannot reach the ports at the specified periods. Their bound checker
# states why in every run of either description, and fires on a crossing without its synchronizer and on a slow
# clk_core (tests/mutant_cover/cfg_sync_mutants.rst). CI runs it in four-state simulation only, for time.
.PHONY: test-mutant-cover test-search-inputs

# The ring-edge survivor is caught by seed 8, the random run of the 2.1 and 2.2 descriptions. Seed 240,
# the random run of the 2.0 description, caught it before the bench corrections and no longer does: that case is a
# listed miss, kept failing.
test-mutant-cover: $(REV20_SOURCES) $(REV21_SOURCES) $(REV22_SOURCES)
	tests/mutant_cover/drained_queue.sh $(COMPARE_DIR)/drained_queue $(COMPARE_SIMULATORS)
	tests/mutant_cover/ring_edge.sh $(COMPARE_DIR)/ring_edge_2.1 $(COMPARE_SIMULATORS) "+test=random +seed=8" $(REV21_DIR)/src
	tests/mutant_cover/ring_edge.sh $(COMPARE_DIR)/ring_edge_2.2 $(COMPARE_SIMULATORS) "+test=random +seed=8" $(REV22_DIR)/src
	! tests/mutant_cover/ring_edge.sh $(COMPARE_DIR)/ring_edge $(COMPARE_SIMULATORS) "+test=random +seed=240" $(REV20_DIR)/src
	tests/mutant_cover/cfg_sync_checks.sh $(COMPARE_DIR)/cfg_sync_checks fourstate $(REV21_DIR)/src
	tests/mutant_cover/cfg_sync_checks.sh $(COMPARE_DIR)/cfg_sync_checks_2.2 fourstate $(REV22_DIR)/src

test-search-inputs: $(REV20_SOURCES) $(REV11_SOURCES)
	tests/search_inputs/bad_block_count.sh $(COMPARE_DIR)/search_inputs $(COMPARE_SIMULATORS)

# Setup slack of every endpoint of a placed database at SS, counted by unit
ENDPOINT_DB ?= $(PLACED_DB)
ENDPOINT_SDC ?= $(FUNC_SDC)
ENDPOINT_NAME = $(basename $(ENDPOINT_DB))

endpoint-slack: $(ENDPOINT_DB)
	REPORT_DB=$(ENDPOINT_DB) REPORT_SDC=$(ENDPOINT_SDC) REPORT_TABLE=$(ENDPOINT_NAME)_endpoints.tsv \
	  $(PNR_RUN) scripts/report_endpoints.tcl > $(ENDPOINT_NAME)_endpoints.log 2>&1 || { tail -20 $(ENDPOINT_NAME)_endpoints.log; exit 1; }
	python3 scripts/unit_slack.py $(ENDPOINT_NAME)_endpoints.tsv --log $(ENDPOINT_NAME)_endpoints.log

test-unit-slack: endpoint-slack
	tests/unit_slack/bad_table.sh $(ENDPOINT_NAME)_endpoints.tsv $(ENDPOINT_NAME)_endpoints.log

clean-flow:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/place $(BUILD_DIR)/equivalence
