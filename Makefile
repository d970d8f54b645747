# ============================================================================
# Makefile : Moulins-AME synthesis, layout stages and checks
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

DESIGN      := ame
BUILD       := build/$(DESIGN)
LOGS        := $(BUILD)/logs
DIGESTS     := $(BUILD)/digests
THREADS     := 4

export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export AME_RESULTS  := $(abspath $(BUILD))

RTL         := rtl/ame_pkg.sv $(filter-out rtl/ame_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC    := constraints/ame_func.sdc
FLOW_COMMON := flow/load.tcl flow/settings.tcl $(BUILD)/synth.sdc

STAGES      := floorplan macros pins pdn scan_swap global_place scan_stitch repair detail_place

.PHONY: all synth place picture check-floorplan early gate-faults ci clean FORCE $(subst _,-,$(STAGES))

all: place picture

# ------------------------------------------------------------------ input digests
# A stage runs again only when the content of its inputs changes: each
# digest is rewritten only when it differs, so its time stamp moves then.
$(DIGESTS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*); $(VERSION_$*); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------ synthesis
INPUTS_synth  := $(SYNTH_SCRIPT) $(RTL) $(FUNC_SDC)
VERSION_synth := $(SYNTH_VERSION)

synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(DIGESTS)/synth.sha
	@mkdir -p $(LOGS)
	AME_TOP=$(DESIGN) AME_RTL="$(RTL)" AME_SDC=$(FUNC_SDC) AME_THREADS=$(THREADS) \
	  $(SYNTH_RUN) 2>&1 | tee $(LOGS)/synth.log

$(BUILD)/synth.sdc: $(BUILD)/synth.v

# ------------------------------------------------------------------ layout stages
# Each stage reads the database of the stage before it and saves its own,
# with a DEF beside it for the open tools.
INPUTS_floorplan    := flow/floorplan.tcl $(FLOW_COMMON) $(BUILD)/synth.v
INPUTS_macros       := flow/macros.tcl $(FLOW_COMMON) $(BUILD)/floorplan.odb $(BUILD)/floorplan_sizes.tcl
INPUTS_pins         := flow/pins.tcl $(FLOW_COMMON) $(BUILD)/macros.odb $(BUILD)/floorplan_sizes.tcl
INPUTS_pdn          := flow/pdn.tcl $(FLOW_COMMON) $(BUILD)/pins.odb
INPUTS_scan_swap    := flow/scan_swap.tcl $(FLOW_COMMON) $(BUILD)/pdn.odb
INPUTS_global_place := flow/global_place.tcl $(FLOW_COMMON) $(BUILD)/scan_swap.odb
INPUTS_scan_stitch  := flow/scan_stitch.tcl $(FLOW_COMMON) $(BUILD)/global_place.odb
INPUTS_repair       := flow/repair.tcl $(FLOW_COMMON) $(BUILD)/scan_stitch.odb
INPUTS_detail_place := flow/detail_place.tcl $(FLOW_COMMON) $(BUILD)/repair.odb

$(foreach stage,$(STAGES),$(eval VERSION_$(stage) := $(PNR_VERSION)))

# The digest of a stage needs the stage before it built first
$(foreach stage,$(STAGES),$(eval $(DIGESTS)/$(stage).sha: $(filter $(BUILD)/%,$(INPUTS_$(stage)))))

$(BUILD)/%.odb: $(DIGESTS)/%.sha
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/$*.tcl 2>&1 | tee $(LOGS)/$*.log

$(BUILD)/floorplan_sizes.tcl: $(BUILD)/floorplan.odb
$(BUILD)/detail_place.def: $(BUILD)/detail_place.odb

$(foreach stage,$(STAGES),$(eval $(subst _,-,$(stage)): $(BUILD)/$(stage).odb))

place: $(BUILD)/detail_place.odb

# ------------------------------------------------------------------ picture
INPUTS_picture  := flow/picture.tcl $(BUILD)/detail_place.def
VERSION_picture := $(VIEWER_VERSION)

picture: $(BUILD)/layout.png

$(DIGESTS)/picture.sha: $(BUILD)/detail_place.def

$(BUILD)/layout.png: $(DIGESTS)/picture.sha
	@mkdir -p $(LOGS)
	AME_DEF=$(BUILD)/detail_place.def AME_PICTURE=$@ $(VIEWER_RUN) flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log

# ------------------------------------------------------------------ checks
# The floorplan and scan check reads a placed DEF; give another one, or
# another settings file, on the command line to check that instead.
CHECK_DEF      ?= $(BUILD)/detail_place.def
CHECK_SETTINGS ?= flow/settings.tcl
CHECK_SIZES    ?= $(BUILD)/floorplan_sizes.tcl

check-floorplan: $(CHECK_DEF)
	AME_CHECK_DEF=$(CHECK_DEF) AME_CHECK_SETTINGS=$(CHECK_SETTINGS) AME_CHECK_SIZES=$(CHECK_SIZES) \
	  $(VIEWER_RUN) scripts/check_floorplan.tcl

# Constraints and taps of the placed design, judged early by the sign-off tool
early: $(BUILD)/detail_place.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/detail_place.def -j $(THREADS)

# The integration gate must stop on each kind of fault: run it on a placed
# database with one fault of each kind planted, and expect all four.
gate-faults: $(BUILD)/global_place.odb
	@mkdir -p $(BUILD)/faults
	sed 's/{job_valid /{jobs_valid /' constraints/ame_func.sdc > $(BUILD)/faults/func.sdc
	! AME_GATE_SDCS="$(BUILD)/faults/func.sdc constraints/ame_shift.sdc" $(PNR_RUN) tests/faults/gate_faults.tcl \
	  > $(BUILD)/faults/gate.log 2>&1
	for kind in "unconstrained endpoint" "constraints:" "macro " "supply pin"; do \
	  grep -q "^GATE FAIL $$kind" $(BUILD)/faults/gate.log || { echo "gate missed: $$kind"; exit 1; }; \
	done
	@echo "gate stopped on every planted fault"

# ------------------------------------------------------------------ integration
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------ further checks
-include tools/checks.mk
