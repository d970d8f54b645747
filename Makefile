# ============================================================================
# Makefile : Moulins-AME synthesis, layout stages and checks
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN      := ame
THREADS     := 4

# ------------------------------------------------------------------ parts
# The 1.188 GHz part of release 1.4 is the default. GRADE=1250 names the
# 1.25 GHz grade of release 1.3, which carries the release 1.2 RTL: every
# goal is then made in a checkout of release 1.3's commit, in a folder of
# its own, and paths on the command line count from that folder.
GRADE              ?=
RELEASE_1_3        := 997ada43d85b05208267b366d35b652543fe70a5
RELEASE_1_3_FOLDER ?= build/release-1.3

ifeq ($(GRADE),1250)

.PHONY: release-1.3-tree

$(or $(MAKECMDGOALS),all): release-1.3-tree
	$(MAKE) -C $(RELEASE_1_3_FOLDER) GRADE=1250 $@

release-1.3-tree:
	@if [ "$$(git -C $(RELEASE_1_3_FOLDER) rev-parse HEAD 2>/dev/null)" != "$(RELEASE_1_3)" ]; then \
	  rm -rf $(RELEASE_1_3_FOLDER) && git worktree prune && \
	  git worktree add --detach $(RELEASE_1_3_FOLDER) $(RELEASE_1_3); \
	fi

else ifeq ($(GRADE),)

include tools/tools.mk

# ------------------------------------------------------------------ levels
# LEVEL names the level: ame, the 1.188 GHz part (the default), or
# ame_2lane, the two-lane derivative. Both have the top module ame. Each
# level's design file names its RTL, the lane count's own file first, and
# every tool takes its file list from there; the level's flow settings
# are read over flow/settings.tcl.
LEVEL       ?= ame
LEVELS      := ame ame_2lane
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is one of $(LEVELS), not $(LEVEL))
endif
DESIGN_FILE := $(if $(filter ame,$(LEVEL)),design.json,designs/$(LEVEL).json)
LEVEL_SETTINGS := $(wildcard flow/levels/$(LEVEL).tcl)
export AME_LEVEL_SETTINGS := $(abspath $(LEVEL_SETTINGS))

CONFIG      := $(LEVEL)
BUILD       := build/$(LEVEL)
FUNC_SDC    := constraints/ame_func.sdc
SHIFT_SDC   := constraints/ame_shift.sdc
ifeq ($(LEVEL),ame)
# The part keeps the slot of release 1.2: every signal pin is copied from
# its abstract
SLOT_PINS   := views/$(DESIGN).lef
VIEWS_DIR   := views
else
# The derivative keeps release 1.5's pins
SLOT_PINS   := flow/release_1.5_pins.lef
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
ROUTED      := flow/stage_report.tcl $(FLOW_COMMON)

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
# rises a cycle late, and twenty-two more against the gating testbench's
# hold, load, walk, width, edge, reset hold, window macro, read hold, source
# macro, pipeline run, column store slot, pulse, rate window, register
# count, source issue, source stall flag, scaled rate and source read end
# rules. Every fault aimed at a lane plants in lane 1, which both levels
# have.
# One late cycle would still meet the loop limit of ten. The design's
# testbench must stop on a fabric domain that leaves reset a cycle late, a
# result count that misses a push in a pop, and a lane that skips its last
# subblock's clamp. The proof's netlist copy must stop on a scan flop whose
# enable comes from the clock.
FAULTS         := $(BUILD)/faults
FAULT_RTL      := $(patsubst rtl/%,$(FAULTS)/xcheck_tree/rtl/%,$(RTL))
FAULT_LOOP_RTL := $(patsubst rtl/%,$(FAULTS)/loop_tree/rtl/%,$(RTL))
FAULT_GATING_RTL := $(patsubst rtl/%,$(FAULTS)/gating_tree/rtl/%,$(RTL))
FAULT_BENCH_RTL := $(patsubst rtl/%,$(FAULTS)/bench_tree/rtl/%,$(RTL))
FAULT_CHECKS   := floorplan slvt xcheck loop scan-sim gating stall-hold source-load walk gate-edge walk-width reset-hold \
                  macro-idle macro-reset macro-stall read-hold source-macro pipe-run column-slot pulse-idle rate-window \
                  bench-reset-hold bench-queue bench-clamp scan-enable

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
	for fault in gate_rate_open:"u_rate.u_gate_rate (rate pipeline) opened with no job in the block" \
	             start_ignores_full:"GATING stall while the control hub holds job data" \
	             lane_stall_on_level:"GATING stall while a lane holds job data" \
	             source_open_early:"GATING source word taken while the source store reads" \
	             walk_row_end_early:"GATING walk reached a row end at its first subblock" \
	             gate_clock_inverted:"u_gate_hold pulsed while its clk was low" \
	             walk_width_late:"GATING walk started a subblock with a stale width code" \
	             reset_hold_stuck:"GATING transfer taken in the fabric reset still held after hresetn rose" \
	             macro_enable_stuck:"GATING window macro B of lane 1 enabled with no read or write" \
	             read_valid_reset_high:"GATING window macro A of lane 1 enabled with no read or write in the compute reset" \
	             macro_b_in_stall:"GATING window macro B of lane 0 enabled in a stall" \
	             read_hold_bit_stuck:"GATING read data of window macro B of lane 1 changed over a stall" \
	             source_enable_stuck:"GATING source macro enabled with no write or read" \
	             pipe_run_held:"u_lane.u_address.u_gate_address (macro addresses) opened with no job in the block" \
	             slot_enable_open:"u_gate_slot (column store slot, columns 0 and 1) opened while its group was idle" \
	             pulse_shift_idle:"u_lane.u_gate_pulse (subblock pulses) opened with no job in the block" \
	             rate_window_stuck:"GATING rate pipeline ran more than 32 cycles after a step start" \
	             steps_count_bit_stuck:"STEPS reads 0x00000000, expected 0x40000000" \
	             source_enable_in_reset:"GATING source macro enabled with no write or read" \
	             read_hold_bit_48:"GATING read data of window macro B of lane 1 changed over a stall, first at bit 48" \
	             source_issue_idle:"u_src_store.u_gate_data (source read data) opened with no job in the block" \
	             source_stall_flag_stuck:"u_src_store.u_gate_prev (source stall flag) did not open in exactly the stall and the cycle after" \
	             rate_load_inverted:"GATING scaled rate of candidate 2 not settled" \
	             source_end_column:"GATING source read position moved after the last read of a step"; do \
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
	$(MAKE) --no-print-directory $(CHECK_NETLIST)
	sed '0,/\.SE(net[0-9]*)/s//.SE(clk)/' $(CHECK_NETLIST) > $(FAULTS)/scan_enable.v
	! python3 scripts/netlist_copy.py $(FAULTS)/scan_enable.v $(FAULTS)/scan_enable_copy.v --scan-enable scan_en \
	  > $(FAULTS)/scan_enable.log 2>&1
	grep -q "does not follow scan_en" $(FAULTS)/scan_enable.log
	@echo "every own check stopped on its planted fault: $(FAULT_CHECKS) count-preset source-reset read-hold-bits source-issue source-stall-flag rate-settled source-read-end"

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

# ------------------------------------------------------------------ slot
# The part's abstract must be release 1.2's, pins and obstructions
# included, so that each release takes the same slot; one moved pin shape
# must fail the comparison.
SLOT_LEF ?= $(HANDOFF)/$(DESIGN).lef

.PHONY: slot-lef

slot-lef: $(SLOT_LEF)
	@mkdir -p $(FAULTS)
	awk '/^  PIN clk$$/ { clock = 1 } clock && $$1 == "RECT" { $$3 += 0.048; $$5 += 0.048; clock = 0 } { print }' \
	  views/$(DESIGN).lef > $(FAULTS)/slot.lef
	! cmp -s $(FAULTS)/slot.lef views/$(DESIGN).lef
	cmp $(SLOT_LEF) views/$(DESIGN).lef
	@echo "slot: $(SLOT_LEF) equals the release 1.2 abstract views/$(DESIGN).lef"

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

# ------------------------------------------------------------------ integration
ci:
	scripts/ci.sh

# ------------------------------------------------------------------ sign-off
# Sign-off judges what the committed files build: the stages rebuild from
# them, then the sign-off run and the project's own checks read the final
# layout and netlist. SIGNOFF_DIRTY=1 lets a work tree with changes run.
SIGNOFF_SOURCES := rtl constraints flow tools scripts signoff models tb tests views design.json designs Makefile
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv. Each
# run writes its reports to a folder of its own, SIGNOFF_OUT, which a run
# empties first: give a --release or --only run another one.
SIGNOFF_JOBS    ?= $(THREADS)
SIGNOFF_ARGS    ?=
SIGNOFF_OUT     ?= build/signoff/$(CONFIG)
SIGNOFF_CHECKS  := xcheck loop-check gating-check scan-sim equiv clock-skew skew-fault check-floorplan check-spares check-slvt \
                   handoff-check handoff-faults power-table power-table-fault \
                   $(if $(filter ame,$(LEVEL)),slot-lef regs-routed,regs-netlist)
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

else
$(error GRADE is empty for the 1.188 GHz part or 1250 for the 1.25 GHz grade, not $(GRADE))
endif
