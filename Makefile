# ============================================================================
# Makefile : Moulins-AME synthesis, layout stages and checks
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN      := ame
THREADS     := 4

# ------------------------------------------------------------------ parts
# One layout of this tree serves the 1.188 GHz part and the 1.25 GHz grade
# of release 1.9. The part's configuration is the default; GRADE=1250
# names the grade's, which signs the same layout off at 800 ps
# (signoff/ame_1250.toml). LEVEL=ame_2lane names the two-lane derivative,
# release 1.5's sources with release 1.9's crossing repair and release
# 1.5's pins, which is made in a checkout of its commit, in a folder of
# its own, so later changes to the shared sources leave it as released,
# and paths on the command line count from that folder. Earlier releases
# are rebuilt by make release-1.2 to release-1.8.
GRADE              ?=
LEVEL              ?= ame
DERIVATIVE_COMMIT  := 51eeac2fd03a4e601f9314e91cb99cbba84d3848
DERIVATIVE_FOLDER  ?= build/derivative

ifneq ($(filter-out 1250,$(GRADE)),)
$(error GRADE is empty for the 1.188 GHz part or 1250 for the 1.25 GHz grade, not $(GRADE))

else ifeq ($(LEVEL),ame_2lane)

# ------------------------------------------------------------------ derivative
# Sign-off of the derivative runs from this tree against the checkout's
# build, so that this tree's locked limits judge it. Its design file is
# written from the checkout's with the RTL and constraints taken there and
# the bench, which is locked, taken here. Every other goal is made in the
# checkout.
DERIVATIVE        := $(DERIVATIVE_FOLDER)/build/ame_2lane
DERIVATIVE_DESIGN := $(DERIVATIVE)/signoff_design.json
SIGNOFF_JOBS      ?= $(THREADS)
SIGNOFF_ARGS      ?=
SIGNOFF_OUT       ?= build/signoff/ame_2lane
SIGNOFF_SOURCES   := rtl constraints flow tools scripts signoff models tb tests views design.json designs Makefile
SIGNOFF_CHECKS    := xcheck loop-check gating-check scan-sim equiv clock-skew skew-fault check-floorplan check-spares \
                     check-slvt handoff-check handoff-faults power-table power-table-fault regs-netlist
SIGNOFF_VIEWS     := CHECK_DEF=build/ame_2lane/final.def XCHECK_NETLIST=build/ame_2lane/final.v \
                     CLOCK_DB=build/ame_2lane/final.odb CLOCK_SPEF=build/ame_2lane/spares.spef \
                     CLOCK_SDC=build/ame_2lane/synth.sdc CHECK_SIZES=build/ame_2lane/floorplan_sizes.tcl \
                     SCAN_CHAINS=build/ame_2lane/scan_chains.txt REGS_NETLIST=build/ame_2lane/final.v \
                     SIGNOFF_OUT=$(abspath $(SIGNOFF_OUT))
IN_THIS_TREE      := signoff signoff-tree signoff-design early derivative-tree
IN_CHECKOUT       := $(filter-out $(IN_THIS_TREE),$(or $(MAKECMDGOALS),all))

.PHONY: $(IN_THIS_TREE) $(IN_CHECKOUT)

ifneq ($(IN_CHECKOUT),)
$(IN_CHECKOUT): derivative-tree
	$(MAKE) -C $(DERIVATIVE_FOLDER) LEVEL=ame_2lane $@
endif

derivative-tree:
	@if [ "$$(git -C $(DERIVATIVE_FOLDER) rev-parse HEAD 2>/dev/null)" != "$(DERIVATIVE_COMMIT)" ]; then \
	  rm -rf $(DERIVATIVE_FOLDER) && git worktree prune && \
	  git worktree add --detach $(DERIVATIVE_FOLDER) $(DERIVATIVE_COMMIT); \
	fi

# The hand-off check finds the layout in the sign-off report by its path
# from the checkout, so build/ame_2lane here is a link to the checkout's.
signoff-design: derivative-tree
	@mkdir -p $(DERIVATIVE)
	if [ -d build/ame_2lane ] && [ ! -L build/ame_2lane ]; then rm -rf build/ame_2lane; fi
	ln -sfn $(patsubst build/%,%,$(DERIVATIVE)) build/ame_2lane
	python3 scripts/checkout_design.py --design $(DERIVATIVE_FOLDER)/designs/ame_2lane.json \
	  --checkout $(DERIVATIVE_FOLDER) --out $(DERIVATIVE_DESIGN)

# Both trees must match their commits
signoff-tree: derivative-tree
	@changed=$$(git status --porcelain -- $(SIGNOFF_SOURCES); git -C $(DERIVATIVE_FOLDER) status --porcelain); \
	if [ -n "$$changed" ] && [ -z "$(SIGNOFF_DIRTY)" ]; then \
	  echo "signoff: these files differ from the last commit:"; echo "$$changed"; exit 1; \
	fi

# Release 1.5's layout is the start of the frozen pins and outline
signoff: signoff-tree signoff-design
	$(MAKE) LEVEL=ame release-1.5
	$(MAKE) -C $(DERIVATIVE_FOLDER) LEVEL=ame_2lane build/ame_2lane/synth.v build/ame_2lane/final.gds handoff
	status=0; \
	signoff run signoff/ame_2lane.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory -C $(DERIVATIVE_FOLDER) LEVEL=ame_2lane $$check $(SIGNOFF_VIEWS) || \
	    { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

early: signoff-design
	$(MAKE) -C $(DERIVATIVE_FOLDER) LEVEL=ame_2lane build/ame_2lane/detail_place.def
	signoff run signoff/ame_2lane.toml --early $(DERIVATIVE)/detail_place.def -j $(THREADS)

else

include tools/tools.mk

# ------------------------------------------------------------------ levels
# LEVEL names the level, which only the part, ame, reaches here. Its
# design file names its RTL, the lane count's own file first, and every
# tool takes its file list from there; the level's flow settings are read
# over flow/settings.tcl.
LEVELS      := ame
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is one of $(LEVELS), not $(LEVEL))
endif
DESIGN_FILE := $(if $(filter ame,$(LEVEL)),design.json,designs/$(LEVEL).json)
LEVEL_SETTINGS := $(wildcard flow/levels/$(LEVEL).tcl)
export AME_LEVEL_SETTINGS := $(abspath $(LEVEL_SETTINGS))

CONFIG      := $(LEVEL)$(if $(GRADE),_$(GRADE))
BUILD       := build/$(LEVEL)
FUNC_SDC    := constraints/ame_func.sdc
SHIFT_SDC   := constraints/ame_shift.sdc
ifeq ($(LEVEL),ame)
# One layout serves the 1.188 GHz part and the 1.25 GHz grade: it is
# synthesized and laid out against the grade's 800 ps, and each is signed
# off on it with its own constraints (signoff/ame.toml, ame_1250.toml).
FUNC_SDC    := constraints/ame_1250_func.sdc
SHIFT_SDC   := constraints/ame_1250_shift.sdc
# The part keeps the pin edges, order and shapes of release 1.2's abstract
SLOT_PINS   := flow/release_1.2_pins.lef
VIEWS_DIR   := views
else
SLOT_PINS   :=
VIEWS_DIR   := views/$(patsubst ame_%,%,$(LEVEL))
endif
LEVEL_TAG   := $(if $(filter ame,$(LEVEL)),,_$(patsubst ame_%,%,$(LEVEL)))
LAYOUT      := $(BUILD)

LOGS        := $(BUILD)/logs
DIGESTS     := $(BUILD)/digests

export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export AME_RESULTS  := $(abspath $(BUILD))

RTL         := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE))
ifeq ($(RTL),)
$(error $(DESIGN_FILE) names no RTL)
endif
FLOW_COMMON := flow/load.tcl flow/settings.tcl $(LEVEL_SETTINGS) $(PNR_OPTIONS) $(BUILD)/synth.sdc
ROUTED      := flow/stage_report.tcl flow/threshold.tcl $(FLOW_COMMON)

STAGES      := floorplan macros pins pdn scan_swap global_place scan_stitch repair detail_place \
               cts global_route detail_route eco spares final

.PHONY: all synth place route gds handoff signoff signoff-tree picture maps lane-share check-floorplan check-spares early gate-faults power-sources ci \
        clean FORCE $(subst _,-,$(STAGES))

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
INPUTS_pins         := flow/pins.tcl $(FLOW_COMMON) $(BUILD)/macros.odb $(BUILD)/floorplan_sizes.tcl $(SLOT_PINS)
INPUTS_pdn          := flow/pdn.tcl $(FLOW_COMMON) $(BUILD)/pins.odb
INPUTS_scan_swap    := flow/scan_swap.tcl $(FLOW_COMMON) $(BUILD)/pdn.odb
INPUTS_global_place := flow/global_place.tcl $(FLOW_COMMON) $(BUILD)/scan_swap.odb
INPUTS_scan_stitch  := flow/scan_stitch.tcl $(FLOW_COMMON) $(BUILD)/global_place.odb
INPUTS_repair       := flow/repair.tcl $(FLOW_COMMON) $(BUILD)/scan_stitch.odb
INPUTS_detail_place := flow/detail_place.tcl $(FLOW_COMMON) $(BUILD)/repair.odb
INPUTS_cts          := flow/cts.tcl $(ROUTED) $(BUILD)/detail_place.odb
INPUTS_global_route := flow/global_route.tcl $(ROUTED) $(BUILD)/cts.odb
INPUTS_detail_route := flow/detail_route.tcl $(ROUTED) $(BUILD)/global_route.odb $(BUILD)/floorplan_sizes.tcl
INPUTS_eco          := flow/eco.tcl $(ROUTED) $(BUILD)/detail_route.odb
INPUTS_spares       := flow/spares.tcl flow/spare_settings.tcl $(ROUTED) $(BUILD)/eco.odb
INPUTS_final        := flow/final.tcl $(FLOW_COMMON) $(BUILD)/spares.odb

$(foreach stage,$(STAGES),$(eval VERSION_$(stage) := $(PNR_VERSION)))

# The digest of a stage needs the stage before it built first
$(foreach stage,$(STAGES),$(eval $(DIGESTS)/$(stage).sha: $(filter $(BUILD)/%,$(INPUTS_$(stage)))))

$(BUILD)/%.odb: $(DIGESTS)/%.sha
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/$*.tcl 2>&1 | tee $(LOGS)/$*.log

$(BUILD)/floorplan_sizes.tcl: $(BUILD)/floorplan.odb
$(BUILD)/detail_place.def: $(BUILD)/detail_place.odb
$(BUILD)/eco.spef: $(BUILD)/eco.odb
$(BUILD)/spares.spef: $(BUILD)/spares.odb
$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

$(foreach stage,$(STAGES),$(eval $(subst _,-,$(stage)): $(BUILD)/$(stage).odb))

place: $(BUILD)/detail_place.odb
route: $(BUILD)/detail_route.odb

# ------------------------------------------------------------------ release 1.2
# Release 1.2 is the metal-only change of release 1.1. It is built again
# from the sources of its commit, in a checkout of its own, where make
# layout builds release 1.1 from its own commit and changes its wires. The
# part of release 1.4 keeps its slot: its ports, pins, pin order and
# outline, and its abstract.
RELEASE_1_2        := 54798fc7879cb806e517c623b7ec7e320c00a245
RELEASE_1_2_FOLDER ?= build/release-1.2
RELEASE_1_2_DEF    := $(RELEASE_1_2_FOLDER)/build/eco/final.def
RELEASE_1_1_NETLIST := $(RELEASE_1_2_FOLDER)/build/release-1.1/build/$(DESIGN)/final.v

.PHONY: release-1.2 release-1.2-tree layout

release-1.2-tree:
	@if [ "$$(git -C $(RELEASE_1_2_FOLDER) rev-parse HEAD 2>/dev/null)" != "$(RELEASE_1_2)" ]; then \
	  rm -rf $(RELEASE_1_2_FOLDER) && git worktree prune && \
	  git worktree add --detach $(RELEASE_1_2_FOLDER) $(RELEASE_1_2); \
	fi

release-1.2: release-1.2-tree
	$(MAKE) -C $(RELEASE_1_2_FOLDER) layout

# ------------------------------------------------------------------ release 1.4
# Release 1.4's layout of the part is built again from its commit in a
# checkout of its own, and its final DEF must equal the released one
# (SHA-256 963a4f6c). A sign-off run in that checkout builds release 1.2
# inside it first.
RELEASE_1_4        := b1e6a6554a5138c6fa045f1a906f35b229cff8d9
RELEASE_1_4_FOLDER ?= build/release-1.4

.PHONY: release-1.4 release-1.4-tree

release-1.4-tree:
	@if [ "$$(git -C $(RELEASE_1_4_FOLDER) rev-parse HEAD 2>/dev/null)" != "$(RELEASE_1_4)" ]; then \
	  rm -rf $(RELEASE_1_4_FOLDER) && git worktree prune && \
	  git worktree add --detach $(RELEASE_1_4_FOLDER) $(RELEASE_1_4); \
	fi

release-1.4: release-1.4-tree
	$(MAKE) -C $(RELEASE_1_4_FOLDER) layout

# ------------------------------------------------------------------ release 1.6
# Release 1.6's layout of the part, from its commit in a checkout of its
# own; its final DEF must equal R65's (SHA-256 d9c43d9d).
RELEASE_1_6        := 5d7c7d4f650c0263355137ecb585954679225e5a
RELEASE_1_6_FOLDER ?= build/release-1.6

.PHONY: release-1.6 release-1.6-tree

release-1.6-tree:
	@if [ "$$(git -C $(RELEASE_1_6_FOLDER) rev-parse HEAD 2>/dev/null)" != "$(RELEASE_1_6)" ]; then \
	  rm -rf $(RELEASE_1_6_FOLDER) && git worktree prune && \
	  git worktree add --detach $(RELEASE_1_6_FOLDER) $(RELEASE_1_6); \
	fi

release-1.6: release-1.6-tree
	$(MAKE) -C $(RELEASE_1_6_FOLDER) layout

# ------------------------------------------------------------------ release 1.7
# Release 1.7's layout of the part, from its commit in a checkout of its
# own; its final DEF must equal R72's (SHA-256 3c301d61).
RELEASE_1_7        := c1f84920380d4635b5d2873d3b1a81967b9a7bbe
RELEASE_1_7_FOLDER ?= build/release-1.7

.PHONY: release-1.7 release-1.7-tree

release-1.7-tree:
	@if [ "$$(git -C $(RELEASE_1_7_FOLDER) rev-parse HEAD 2>/dev/null)" != "$(RELEASE_1_7)" ]; then \
	  rm -rf $(RELEASE_1_7_FOLDER) && git worktree prune && \
	  git worktree add --detach $(RELEASE_1_7_FOLDER) $(RELEASE_1_7); \
	fi

release-1.7: release-1.7-tree
	$(MAKE) -C $(RELEASE_1_7_FOLDER) layout

# ------------------------------------------------------------------ release 1.8
# Release 1.8's layout of the part and the grade, from its commit in a
# checkout of its own; its final DEF must equal R80's (SHA-256 64ff0956).
RELEASE_1_8        := 9e889cde4ff41c3ba52276e4267e01237d8ee07a
RELEASE_1_8_FOLDER ?= build/release-1.8

.PHONY: release-1.8 release-1.8-tree

release-1.8-tree:
	@if [ "$$(git -C $(RELEASE_1_8_FOLDER) rev-parse HEAD 2>/dev/null)" != "$(RELEASE_1_8)" ]; then \
	  rm -rf $(RELEASE_1_8_FOLDER) && git worktree prune && \
	  git worktree add --detach $(RELEASE_1_8_FOLDER) $(RELEASE_1_8); \
	fi

release-1.8: release-1.8-tree
	$(MAKE) -C $(RELEASE_1_8_FOLDER) layout

# ------------------------------------------------------------------ release 1.5
# Release 1.5's two-lane derivative, from its commit in a checkout of its
# own, where LEVEL=ame_2lane names it; its final DEF
# (build/ame_2lane/final.def there) must equal R57's (SHA-256 94adc254).
RELEASE_1_5        := c9154f5ad6fd31fa6cf72bfc8ee17066a985eb55
RELEASE_1_5_FOLDER ?= build/release-1.5

.PHONY: release-1.5 release-1.5-tree

release-1.5-tree:
	@if [ "$$(git -C $(RELEASE_1_5_FOLDER) rev-parse HEAD 2>/dev/null)" != "$(RELEASE_1_5)" ]; then \
	  rm -rf $(RELEASE_1_5_FOLDER) && git worktree prune && \
	  git worktree add --detach $(RELEASE_1_5_FOLDER) $(RELEASE_1_5); \
	fi

release-1.5: release-1.5-tree
	$(MAKE) -C $(RELEASE_1_5_FOLDER) LEVEL=ame_2lane layout

# ------------------------------------------------------------------ release 1.3
# The 1.25 GHz grade of release 1.3, a layout of release 1.2's RTL in
# release 1.2's slot, from its commit in a checkout of its own, where
# GRADE=1250 names it; its final DEF (build/ame_1250/final.def there) must
# equal R36's (SHA-256 8d67e244). Its views are views/1250/ of that
# commit, which make views rebuilds there.
RELEASE_1_3        := 997ada43d85b05208267b366d35b652543fe70a5
RELEASE_1_3_FOLDER ?= build/release-1.3

.PHONY: release-1.3 release-1.3-tree

release-1.3-tree:
	@if [ "$$(git -C $(RELEASE_1_3_FOLDER) rev-parse HEAD 2>/dev/null)" != "$(RELEASE_1_3)" ]; then \
	  rm -rf $(RELEASE_1_3_FOLDER) && git worktree prune && \
	  git worktree add --detach $(RELEASE_1_3_FOLDER) $(RELEASE_1_3); \
	fi

release-1.3: release-1.3-tree
	$(MAKE) -C $(RELEASE_1_3_FOLDER) GRADE=1250 layout

layout: $(LAYOUT)/final.gds

# ------------------------------------------------------------------ GDS
# The cells' layouts are merged into the final DEF with the platform's
# layer map; the macros have none and stay outlines from their LEF.
LEF_FILES       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                   $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS        := $(foreach flavour,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
LAYER_MAP       := $(PLATFORM_DIR)/KLayout/asap7.lyt

INPUTS_gds      := flow/stream_gds.py $(BUILD)/final.def
VERSION_gds     := $(STREAM_VERSION)

gds: $(BUILD)/final.gds

$(DIGESTS)/gds.sha: $(BUILD)/final.def

$(BUILD)/final.gds: $(DIGESTS)/gds.sha
	$(STREAM_RUN) flow/stream_gds.py --def $(BUILD)/final.def --tech $(LAYER_MAP) --top $(DESIGN) \
	  $(addprefix --lef ,$(LEF_FILES)) $(addprefix --gds ,$(CELL_GDS)) --out $@ 2>&1 | tee $(LOGS)/gds.log

# ------------------------------------------------------------------ hand-off
include flow/handoff.mk

# ------------------------------------------------------------------ picture
INPUTS_picture  := flow/picture.tcl $(BUILD)/detail_place.def
VERSION_picture := $(VIEWER_VERSION)

picture: $(BUILD)/layout.png

$(DIGESTS)/picture.sha: $(BUILD)/detail_place.def

$(BUILD)/layout.png: $(DIGESTS)/picture.sha
	@mkdir -p $(LOGS)
	AME_DEF=$(BUILD)/detail_place.def AME_PICTURE=$@ $(VIEWER_RUN) flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log

# Placement density and estimated congestion of the placed layout
maps: $(BUILD)/density_map.png

$(BUILD)/density_map.png: flow/maps.tcl $(BUILD)/detail_place.def
	@mkdir -p $(LOGS)
	AME_DEF=$(BUILD)/detail_place.def AME_DENSITY_MAP=$@ AME_CONGESTION_MAP=$(BUILD)/congestion_map.png \
	  $(VIEWER_RUN) flow/maps.tcl 2>&1 | tee $(LOGS)/maps.log

# The README's small picture of the routed layout, one for each part;
# committed with this rule
DOC_PICTURE := doc/layout$(LEVEL_TAG).png

$(DOC_PICTURE): $(LAYOUT)/final.def flow/picture.tcl
	AME_DEF=$(LAYOUT)/final.def AME_PICTURE=$@ AME_PICTURE_WIDTH=900 $(VIEWER_RUN) flow/picture.tcl 2>&1 | tee $(LOGS)/doc_picture.log

# ------------------------------------------------------------------ checks
# The floorplan and scan check reads a placed DEF; give another one, or
# another settings file, on the command line to check that instead.
CHECK_DEF      ?= $(BUILD)/detail_place.def
CHECK_SETTINGS ?= flow/settings.tcl
CHECK_SIZES    ?= $(BUILD)/floorplan_sizes.tcl

# The spare clusters of the final layout against their mix, ties, reach
# and the channel mouths
SPARE_SETTINGS ?= flow/spare_settings.tcl

check-spares: $(CHECK_DEF)
	AME_CHECK_DEF=$(CHECK_DEF) AME_CHECK_SETTINGS=$(CHECK_SETTINGS) AME_CHECK_SPARES=$(SPARE_SETTINGS) \
	  $(VIEWER_RUN) scripts/check_spares.tcl

check-floorplan: $(CHECK_DEF)
	AME_CHECK_DEF=$(CHECK_DEF) AME_CHECK_SETTINGS=$(CHECK_SETTINGS) AME_CHECK_SIZES=$(CHECK_SIZES) \
	  AME_CHECK_SPARES=$(SPARE_SETTINGS) $(VIEWER_RUN) scripts/check_floorplan.tcl

# The derivative's lanes held to 80% of their cells inside their budgets,
# which its layout misses; not part of sign-off or CI
lane-share:
	AME_CHECK_LANE_SHARE=1 $(MAKE) --no-print-directory check-floorplan

# Constraints and taps of the placed design, judged early by the sign-off tool
early: $(BUILD)/detail_place.def
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/detail_place.def -j $(THREADS)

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

# Each of the project's own checks must stop on a planted fault: the
# flow settings with M8 among the signal layers, a DEF with every LVT cell
# turned SLVT, an RTL copy whose result count leaves reset unknown, an RTL
# copy whose step decision is registered two cycles late, a chain list one
# flop too long, an RTL copy whose rate gate is held open, one whose stall
# rises a cycle late, four that break the register block's crossing, and
# more than thirty others against the gating testbench's hold, load, walk,
# width, edge, reset hold, window macro, read data over a stall, source
# macro, pipeline run, column store slot, column store row, pulse, rate
# window, register count, source issue, source stall flag, scaled rate,
# source read end, macro pin, request synchronizer, model result, reference
# write gate and window macro write pin rules.
# Faults aimed at a lane plant in lane 0 or 1, which both levels have.
# One late cycle would still meet the loop limit of ten. The design's
# testbench must stop on a fabric domain that leaves reset a cycle late, a
# result count that misses a push in a pop, a lane that skips its last
# subblock's clamp, and a vertical filter whose upper row index is
# registered a cycle late. The proof's netlist copy must stop on a scan
# flop whose enable comes from the clock.
FAULTS         := $(BUILD)/faults
FAULT_RTL      := $(patsubst rtl/%,$(FAULTS)/xcheck_tree/rtl/%,$(RTL))
FAULT_LOOP_RTL := $(patsubst rtl/%,$(FAULTS)/loop_tree/rtl/%,$(RTL))
FAULT_GATING_RTL := $(patsubst rtl/%,$(FAULTS)/gating_tree/rtl/%,$(RTL))
FAULT_BENCH_RTL := $(patsubst rtl/%,$(FAULTS)/bench_tree/rtl/%,$(RTL))
FAULT_CROSSING_RTL = $(patsubst rtl/%,$(FAULTS)/crossing_tree/rtl/%,$(CROSSING_RTL))
FAULT_CHECKS   := floorplan slvt xcheck loop scan-sim gating stall-hold source-load walk gate-edge walk-width reset-hold \
                  macro-idle macro-reset macro-stall read-hold source-macro pipe-run column-slot column-row pulse-idle \
                  rate-window bench-reset-hold bench-queue bench-clamp bench-column crossing scan-enable

.PHONY: check-faults skew-fault

check-faults: $(BUILD)/detail_place.def $(BUILD)/synth.v $(BUILD)/scan_chains.txt
	@mkdir -p $(FAULTS)
	sed 's/^set ame(signal_layers) .*/set ame(signal_layers)     M2-M8/' flow/settings.tcl > $(FAULTS)/settings.tcl
	! $(MAKE) --no-print-directory check-floorplan CHECK_SETTINGS=$(FAULTS)/settings.tcl > $(FAULTS)/floorplan.log 2>&1
	grep -q "^FAIL  setting signal layers" $(FAULTS)/floorplan.log
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(BUILD)/detail_place.def > $(FAULTS)/slvt.def
	! $(MAKE) --no-print-directory check-slvt CHECK_DEF=$(FAULTS)/slvt.def > $(FAULTS)/slvt.log 2>&1
	grep -q "^FAIL  SLVT share" $(FAULTS)/slvt.log
	rm -rf $(FAULTS)/xcheck_tree && mkdir -p $(FAULTS)/xcheck_tree && cp -r rtl $(FAULTS)/xcheck_tree/
	patch -s -p1 -d $(FAULTS)/xcheck_tree < tests/faults/xcheck_unknown_count.patch
	! $(MAKE) --no-print-directory xcheck-rtl XCHECK_RTL="$(FAULT_RTL)" XCHECK=$(FAULTS)/xcheck > $(FAULTS)/xcheck.log 2>&1
	grep -q "res_valid is x" $(FAULTS)/xcheck/rtl.log
	rm -rf $(FAULTS)/loop_tree && mkdir -p $(FAULTS)/loop_tree && cp -r rtl $(FAULTS)/loop_tree/
	patch -s -p1 -d $(FAULTS)/loop_tree < tests/faults/loop_late_decision.patch
	! $(MAKE) --no-print-directory loop-check LOOP_RTL="$(FAULT_LOOP_RTL)" LOOP=$(FAULTS)/loop > $(FAULTS)/loop.log 2>&1
	grep -q "LOOP FAIL: .*longest 11 cycles (limit 10)" $(FAULTS)/loop/loop.log
	awk 'NR == 2 { $$3 = $$3 + 1 } { print }' $(BUILD)/scan_chains.txt > $(FAULTS)/scan_chains.txt
	! $(MAKE) --no-print-directory scan-sim SCAN_CHAINS=$(FAULTS)/scan_chains.txt SCAN_SIM=$(FAULTS)/scan_sim \
	  > $(FAULTS)/scan_sim.log 2>&1
	grep -q "SCAN FAIL: 1 of 16 chains" $(FAULTS)/scan_sim/scan_sim.log
	for fault in gate_rate_open:"u_rate.u_gate_rate (rate schedule) opened with no job in the block" \
	             start_ignores_full:"GATING stall while the control hub holds job data" \
	             lane_stall_on_level:"GATING stall while a lane holds job data" \
	             source_open_early:"GATING source word taken while the source store reads" \
	             walk_row_end_early:"GATING walk reached a row end at its first subblock" \
	             gate_clock_inverted:"u_gate_word pulsed while its clk was low" \
	             walk_width_late:"GATING walk started a subblock with a stale width code" \
	             reset_hold_stuck:"GATING transfer taken in the fabric reset still held after hresetn rose" \
	             macro_enable_stuck:"GATING window macro B of lane 1 enabled with no read or write" \
	             read_valid_reset_high:"GATING window macro A of lane 1 enabled with no read or write in the compute reset" \
	             macro_b_in_stall:"GATING window macro B of lane 0 written in a stall" \
	             read_hold_bit_stuck:"GATING read data of window macro B of lane 1 changed over a stall" \
	             source_enable_stuck:"GATING source macro enabled with no write or read" \
	             pipe_run_held:"u_lane.u_address.u_gate_address (macro addresses) opened with no job in the block" \
	             slot_enable_open:"u_gate_slot (column store slot, columns 0 and 1) opened while its group was idle" \
	             slot_high_open:"u_gate_slot (column store slot, columns 2 and 3) opened while its group was idle" \
	             lower_row_late:"GATING column store read for two output rows in one cycle" \
	             upper_half_late:"GATING column store half flag disagrees with its upper row index" \
	             pulse_shift_idle:"u_lane.u_gate_pulse (subblock pulses) opened with no job in the block" \
	             rate_window_stuck:"GATING rate schedule ran more than 24 cycles after a step start" \
	             steps_count_bit_stuck:"STEPS reads 0x00000002, expected 0x40000002" \
	             source_enable_in_reset:"GATING source macro enabled with no write or read" \
	             read_hold_bit_48:"GATING read data of window macro B of lane 1 changed over a stall, first at bit 48" \
	             source_issue_idle:"u_src_store.u_gate_data (source read data) opened with no job in the block" \
	             source_stall_flag_stuck:"u_src_store.u_gate_prev (source stall flag) did not open in exactly the stall and the cycle after" \
	             rate_load_inverted:"GATING scaled rate of candidate 2 not settled" \
	             source_end_column:"GATING source read position moved after the last read of a step" \
	             read_valid_stuck:"GATING window macro A of lane 0 enabled with no read or write" \
	             request_sync_unreset:"u_regs.u_gate_ack (acknowledge) opened within two edges of the compute reset's end" \
	             source_end_phase:"source macro address moved from 0x0f to 0x09 after the last read of a step" \
	             source_past_256_written:"result 0x41 has cost 437641, the model gives 419862" \
	             rate_digit_early:"GATING scaled rate of candidate 2 not settled 19 cycles after its step start" \
	             rate_length_bit_11:"result 0x20 has cost 1247, the model gives 1248" \
	             lane_clamp_early_lost:"result 0x40 has clamp flag 0, the model gives 1" \
	             vector_clip_bit_8:"result 0x41 has cost 419827, the model gives 419862" \
	             refload_word_idle:"u_ref_load.u_gate_data (shared write word) opened while its group was idle" \
	             refload_word_in_stall:"u_ref_load.u_gate_data (shared write word) opened in a stall" \
	             refload_enable_in_stall:"u_gate_en (lane write enables) opened in a stall" \
	             macro_reread_current:"GATING window macro A of lane 1 read 0x4c in a stall, not 0x49 of its last read" \
	             last_read_reset_kept:"GATING window macro A of lane 1 enabled in a stall after a cycle with no read" \
	             stall_read_in_reset:"GATING window macro A of lane 1 enabled in a stall in the compute reset" \
	             word_gate_free:"u_lane.u_read.u_gate_word (read data) opened while its group was idle" \
	             macro_a_write_in_stall:"GATING window macro A of lane 0 has its write pin high in a stall"; do \
	  rm -rf $(FAULTS)/gating_tree && mkdir -p $(FAULTS)/gating_tree && cp -r rtl $(FAULTS)/gating_tree/; \
	  patch -s -p1 -d $(FAULTS)/gating_tree < tests/faults/$${fault%%:*}.patch; \
	  ! $(MAKE) --no-print-directory gating-check GATING_RTL="$(FAULT_GATING_RTL)" GATING=$(FAULTS)/$${fault%%:*} \
	    > $(FAULTS)/$${fault%%:*}.log 2>&1; \
	  grep -q "$${fault#*:}" $(FAULTS)/$${fault%%:*}.log || { echo "gating check missed $${fault%%:*}"; exit 1; }; \
	done
	rm -rf $(FAULTS)/bench_tree && mkdir -p $(FAULTS)/bench_tree && cp -r rtl $(FAULTS)/bench_tree/
	patch -s -p1 -d $(FAULTS)/bench_tree < tests/faults/fabric_reset_late.patch
	! $(MAKE) --no-print-directory bench-check BENCH_RTL="$(FAULT_BENCH_RTL)" BENCH=$(FAULTS)/bench BENCH_RUNS=rst_fabric,8 \
	  > $(FAULTS)/fabric_reset_late.log 2>&1
	grep -q "AHB write 0x004: 2 wait states, expected 1" $(FAULTS)/fabric_reset_late.log
	rm -rf $(FAULTS)/bench_tree && mkdir -p $(FAULTS)/bench_tree && cp -r rtl $(FAULTS)/bench_tree/
	patch -s -p1 -d $(FAULTS)/bench_tree < tests/faults/queue_pop_at_push.patch
	! $(MAKE) --no-print-directory bench-check BENCH_RTL="$(FAULT_BENCH_RTL)" BENCH=$(FAULTS)/bench BENCH_RUNS=illegal,10 \
	  > $(FAULTS)/queue_pop_at_push.log 2>&1
	grep -q "illegal take at the push: newer result lost" $(FAULTS)/queue_pop_at_push.log
	rm -rf $(FAULTS)/bench_tree && mkdir -p $(FAULTS)/bench_tree && cp -r rtl $(FAULTS)/bench_tree/
	patch -s -p1 -d $(FAULTS)/bench_tree < tests/faults/lane_clamp_last_skipped.patch
	! $(MAKE) --no-print-directory bench-check BENCH_RTL="$(FAULT_BENCH_RTL)" BENCH=$(FAULTS)/bench BENCH_RUNS=smoke,1 \
	  > $(FAULTS)/lane_clamp_last_skipped.log 2>&1
	grep -q "(-256,-256) (0,0)): field clamp got 0 expected 1" $(FAULTS)/lane_clamp_last_skipped.log
	rm -rf $(FAULTS)/bench_tree && mkdir -p $(FAULTS)/bench_tree && cp -r rtl $(FAULTS)/bench_tree/
	patch -s -p1 -d $(FAULTS)/bench_tree < tests/faults/upper_row_late.patch
	! $(MAKE) --no-print-directory bench-check BENCH_RTL="$(FAULT_BENCH_RTL)" BENCH=$(FAULTS)/bench BENCH_RUNS=smoke,1 \
	  > $(FAULTS)/upper_row_late.log 2>&1
	grep -q "field cost got 16294 expected 102" $(FAULTS)/upper_row_late.log
	for fault in request_kept_in_compute_reset:"enable showed 1 after the compute reset, CTRL last written 0" \
	             events_cleared_at_take:"SEEN seen set 0 times, expected 1" \
	             event_set_counted_twice:"SEEN seen set 2 times, expected 1" \
	             request_kept_in_fabric_reset:"ns after the fabric domain left reset (limit 16 ns)"; do \
	  rm -rf $(FAULTS)/crossing_tree && mkdir -p $(FAULTS)/crossing_tree && cp -r rtl $(FAULTS)/crossing_tree/; \
	  patch -s -p1 -d $(FAULTS)/crossing_tree < tests/faults/$${fault%%:*}.patch; \
	  ! $(MAKE) --no-print-directory crossing-check CROSSING_RTL="$(FAULT_CROSSING_RTL)" CROSSING=$(FAULTS)/$${fault%%:*} \
	    > $(FAULTS)/$${fault%%:*}.log 2>&1; \
	  grep -q "$${fault#*:}" $(FAULTS)/$${fault%%:*}.log || { echo "crossing check missed $${fault%%:*}"; exit 1; }; \
	done
	$(MAKE) --no-print-directory $(CHECK_NETLIST)
	sed '0,/\.SE(net[0-9]*)/s//.SE(clk)/' $(CHECK_NETLIST) > $(FAULTS)/scan_enable.v
	! python3 scripts/netlist_copy.py $(FAULTS)/scan_enable.v $(FAULTS)/scan_enable_copy.v --scan-enable scan_en \
	  > $(FAULTS)/scan_enable.log 2>&1
	grep -q "does not follow scan_en" $(FAULTS)/scan_enable.log
	@echo "every own check stopped on its planted fault: $(FAULT_CHECKS) count-preset source-reset read-hold-bits source-issue source-stall-flag rate-settled source-read-end read-flag request-sync source-address rate-digit rate-length clamp-early vector-clip reference-write macro-reread read-copy-reset macro-stall-reset read-data-gate write-pin-stall"

# The skew check must stop on a register clocked from the port. It needs
# the routed database, so it runs with sign-off rather than in CI.
SKEW_PLANT_DB  ?= $(LAYOUT)/final.odb
SKEW_PLANT_OUT ?= $(FAULTS)/skew.odb

.PHONY: skew-plant

skew-plant: tests/faults/skew_unbalance.tcl
	@mkdir -p $(FAULTS)
	AME_FAULT_DB=$(SKEW_PLANT_DB) AME_FAULT_OUT=$(SKEW_PLANT_OUT) $(PNR_RUN) tests/faults/skew_unbalance.tcl \
	  > $(FAULTS)/skew_plant.log 2>&1

skew-fault: $(LAYOUT)/final.odb
	$(MAKE) --no-print-directory skew-plant
	! AME_SKEW_CORNER=fast AME_SKEW_DB=$(FAULTS)/skew.odb AME_SKEW_SDC=$(LAYOUT)/synth.sdc \
	  $(PNR_RUN) scripts/clock_skew.tcl > $(FAULTS)/skew.log 2>&1
	grep -q "^FAIL  clk skew" $(FAULTS)/skew.log
	@echo "clock skew check stopped on a register clocked from the port"

# ------------------------------------------------------------------ register port, routed netlists
# The design bench's register test passes on the routed netlist of the
# layout and fails on release 1.1's, which lacks the change of release 1.2
# to the register port.
.PHONY: regs-routed

regs-routed: $(LAYOUT)/final.v
	$(MAKE) --no-print-directory release-1.2
	$(MAKE) --no-print-directory regs-netlist REGS_NETLIST=$(LAYOUT)/final.v CHECKS=$(LAYOUT)/checks
	! $(MAKE) --no-print-directory regs-netlist REGS_NETLIST=$(RELEASE_1_1_NETLIST) CHECKS=$(LAYOUT)/checks/release-1.1 \
	  > $(LAYOUT)/checks/regs_release_1_1.log 2>&1
	grep -q "^BENCH FAIL" $(LAYOUT)/checks/release-1.1/regs_netlist/netlist.log
	@echo "register test: passes on the routed netlist of $(LAYOUT), fails on release 1.1's"

# ------------------------------------------------------------------ GDS comparison
# Layer by layer XOR of two layouts of a metal-only change: it fails when a
# layer other than a metal or via differs, or a cell moved. Its boxes file
# is what drc-union takes as DRC_CHANGED.
OLD_GDS  ?= $(RELEASE_1_2_FOLDER)/build/eco/final.gds
NEW_GDS  ?= $(LAYOUT)/final.gds
GDS_DIFF ?= $(LAYOUT)/gds_diff

.PHONY: gds-diff

gds-diff: $(NEW_GDS)
	@mkdir -p $(GDS_DIFF)
	$(STREAM) scripts/gds_diff.py --old $(OLD_GDS) --new $(NEW_GDS) --top $(DESIGN) --layers $(LAYER_MAP) \
	  --report $(GDS_DIFF)/report.txt --boxes $(GDS_DIFF)/boxes.txt --instances --jobs $(THREADS)

# ------------------------------------------------------------------ power sources
# Bump feed points for the sign-off IR check, from the routed layout; the
# written file is committed with this rule as its generator.
power-sources: $(LAYOUT)/final.def
	AME_DEF=$(LAYOUT)/final.def AME_SOURCES=signoff/power_sources$(LEVEL_TAG).toml $(VIEWER_RUN) scripts/power_sources.tcl

# ------------------------------------------------------------------ power by unit
# Sign-off's power of a run, summed by unit and clock gate; the committed
# tables in runs/ are written by this rule. It must stop on a per-instance
# table with its largest cell other than a macro taken out, whose units no
# longer add up to the check's total.
POWER_RUN   ?= $(SIGNOFF_OUT)
POWER_NAME  ?= $(POWER_RUN)
POWER_TABLE ?= $(LAYOUT)/power_units.rst

.PHONY: power-table power-table-fault

power-table:
	python3 scripts/power_by_unit.py --run-folder $(POWER_RUN) --run "$(POWER_NAME)" --out $(POWER_TABLE)

power-table-fault:
	@mkdir -p $(FAULTS)
	awk -F'\t' 'NR > 1 && $$2 !~ /^fakeram/ && $$6 + 0 > top { top = $$6 + 0; row = NR } \
	  { line[NR] = $$0 } END { for (n = 1; n <= NR; n++) if (n != row) print line[n] }' \
	  $(POWER_RUN)/power/instances.tsv > $(FAULTS)/instances.tsv
	! python3 scripts/power_by_unit.py --run-folder $(POWER_RUN) --instances $(FAULTS)/instances.tsv --run fault \
	  --out $(FAULTS)/power_units.rst > $(FAULTS)/power_table.log 2>&1
	grep -q "the units add up to" $(FAULTS)/power_table.log
	@echo "power table stopped on a per-instance table without its largest cell"

# ------------------------------------------------------------------ area by unit
# Standard-cell area of a DEF or a flat netlist by unit and class of cell;
# the committed tables in runs/ are written by this rule. AREA_EXPECT, where
# given, is sign-off's cell_area_um2, which the total must equal. It must
# stop on a DEF with one scan flop taken out of its components.
AREA_SOURCE ?= $(LAYOUT)/final.def
AREA_NAME   ?= $(AREA_SOURCE)
AREA_TABLE  ?= $(LAYOUT)/area_units.rst
AREA_EXPECT ?=
AREA_INPUT   = $(if $(filter %.def,$(AREA_SOURCE)),--def,--netlist) $(AREA_SOURCE)

.PHONY: area-table area-table-fault area-signoff

area-table:
	python3 scripts/area_table.py $(AREA_INPUT) --lef $(LEF_FILES) --run "$(AREA_NAME)" --out $(AREA_TABLE) \
	  $(if $(AREA_EXPECT),--expect $(AREA_EXPECT))

# The table of the signed-off layout must add up to the sign-off run's own
# cell area
area-signoff: $(LAYOUT)/final.def
	expect=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["cell_area_um2"])' \
	  $(SIGNOFF_OUT)/report.json) && \
	python3 scripts/area_table.py --def $(LAYOUT)/final.def --lef $(LEF_FILES) --run "$(SIGNOFF_OUT)" \
	  --out $(LAYOUT)/area_units.rst --expect $$expect

area-table-fault: $(LAYOUT)/final.def
	@mkdir -p $(FAULTS)
	awk '/^COMPONENTS/ { inside = 1 } inside && !done && $$1 == "-" && $$3 ~ /^SDFH/ { done = 1; next } { print }' \
	  $(LAYOUT)/final.def > $(FAULTS)/area.def
	! python3 scripts/area_table.py --def $(FAULTS)/area.def --lef $(LEF_FILES) --run fault \
	  --out $(FAULTS)/area_units.rst > $(FAULTS)/area_table.log 2>&1
	grep -q "components read" $(FAULTS)/area_table.log
	@echo "area table stopped on a DEF without one of its flops"

# ------------------------------------------------------------------ integration
ci:
	scripts/ci.sh

# ------------------------------------------------------------------ sign-off
# Sign-off judges what the committed files build: the stages rebuild from
# them, then the sign-off run and the project's own checks read the final
# layout and netlist. SIGNOFF_DIRTY=1 lets a work tree with changes run.
SIGNOFF_SOURCES := rtl constraints flow tools scripts signoff models tb tests views design.json design_1250.json designs Makefile
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv. Each
# run writes its reports to a folder of its own, SIGNOFF_OUT, which a run
# empties first: give a --release or --only run another one.
SIGNOFF_JOBS    ?= $(THREADS)
SIGNOFF_ARGS    ?=
SIGNOFF_OUT     ?= build/signoff/$(CONFIG)
SIGNOFF_CHECKS  := xcheck loop-check gating-check crossing-check scan-sim equiv clock-skew skew-fault check-floorplan check-spares check-slvt \
                   handoff-check handoff-faults power-table power-table-fault area-signoff area-table-fault \
                   $(if $(filter ame,$(LEVEL)),regs-routed,regs-netlist)
SIGNOFF_VIEWS   := CHECK_DEF=$(LAYOUT)/final.def XCHECK_NETLIST=$(LAYOUT)/final.v \
                   CLOCK_DB=$(LAYOUT)/final.odb CLOCK_SPEF=$(LAYOUT)/spares.spef CLOCK_SDC=$(LAYOUT)/synth.sdc \
                   CHECK_SIZES=$(LAYOUT)/floorplan_sizes.tcl SCAN_CHAINS=$(LAYOUT)/scan_chains.txt \
                   $(if $(filter ame,$(LEVEL)),,REGS_NETLIST=$(LAYOUT)/final.v)

signoff-tree:
	@changed=$$(git status --porcelain -- $(SIGNOFF_SOURCES)); \
	if [ -n "$$changed" ] && [ -z "$(SIGNOFF_DIRTY)" ]; then \
	  echo "signoff: these files differ from the last commit:"; echo "$$changed"; exit 1; \
	fi

# The part's [frozen] table starts from the release 1.2 layout, which is
# built first. The derivative's register test runs on its routed netlist.
signoff: signoff-tree
	$(if $(filter ame,$(LEVEL)),$(MAKE) --no-print-directory release-1.2)
	$(MAKE) --no-print-directory $(BUILD)/synth.v $(LAYOUT)/final.gds handoff
	status=0; \
	signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_VIEWS) || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# ------------------------------------------------------------------ release 1.0
# Release 1.0 has no spares. Its sources are exported from their commit
# into a folder of their own, where its layout and views are built again.
RELEASE_1_0        := 2d7c19b23bdc0005e33c50e2c87b2aa97e19b9b1
RELEASE_1_0_FOLDER ?= build/release-1.0

.PHONY: release-1.0

release-1.0:
	rm -rf $(RELEASE_1_0_FOLDER) && mkdir -p $(RELEASE_1_0_FOLDER)
	git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_FOLDER)
	$(MAKE) -C $(RELEASE_1_0_FOLDER) build/ame/final.gds handoff

clean:
	rm -rf $(BUILD) $(LAYOUT)

# ------------------------------------------------------------------ DRC windows
# The windows that the listed sign-off runs drew, as NAME=FOLDER, their
# markers and the share of the die's windows covered; it lists the windows
# never drawn, and DRC_REQUIRE_ALL=--require-all fails while any remain.
DRC_RUNS        ?= default=build/signoff/$(CONFIG)
DRC_REQUIRE_ALL ?=
DRC_CHANGED     ?=
DRC_EARLIER     ?=

.PHONY: drc-union drc-earlier-fault

drc-union: $(LAYOUT)/final.def
	$(STREAM) scripts/drc_windows.py --def $(LAYOUT)/final.def --jobs $(THREADS) $(DRC_REQUIRE_ALL) \
	  $(if $(DRC_CHANGED),--changed $(DRC_CHANGED)) $(if $(DRC_EARLIER),--earlier $(DRC_EARLIER)) $(DRC_RUNS)

# An earlier listing counts only on its own grid: one whose grid line names
# another count of windows must stop the union.
drc-earlier-fault: $(LAYOUT)/final.def $(DRC_EARLIER)
	@mkdir -p $(FAULTS)
	sed 's/ hold layout$$/ hold layout, one more/' $(DRC_EARLIER) > $(FAULTS)/earlier.txt
	! $(STREAM) scripts/drc_windows.py --def $(LAYOUT)/final.def --earlier $(FAULTS)/earlier.txt \
	  > $(FAULTS)/drc_earlier.log 2>&1
	grep -q "FAIL .*its grid line is not this layout's" $(FAULTS)/drc_earlier.log
	@echo "DRC union stopped on an earlier listing of another grid"

# ------------------------------------------------------------------ further checks
-include tools/checks.mk

endif
