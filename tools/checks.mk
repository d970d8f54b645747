# ============================================================================
# checks.mk : equivalence, simulation and layout checks
# ============================================================================

# Included at the end of the Makefile, which sets BUILD, RTL, THREADS and
# CHECK_DEF. Inputs can be given on the command line to check another file.

CHECKS        ?= $(BUILD)/checks
LIBERTY_DIR   := $(PLATFORM_DIR)/lib/NLDM
CELL_MODELS   := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
MACRO_MODELS  := models/fakeram_256x128.v models/fakeram_256x64.v

SIM           := poppy sim
SIM_FLAGS     := --threads $(THREADS) --build-threads $(THREADS) -nospecify

.PHONY: equiv xcheck xcheck-rtl xcheck-netlist loop-check scan-sim check-slvt clock-skew

# ------------------------------------------------------------------ layout netlist
CHECK_NETLIST := $(CHECKS)/layout.v

$(CHECK_NETLIST): $(CHECK_DEF) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	AME_NETLIST_DEF=$(CHECK_DEF) AME_NETLIST=$@ $(VIEWER_RUN) -threads $(THREADS) scripts/write_netlist.tcl \
	  > $(CHECKS)/layout_netlist.log 2>&1 || { tail -5 $(CHECKS)/layout_netlist.log; exit 1; }

# ------------------------------------------------------------------ equivalence
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs in in/.
EQUIV         := $(CHECKS)/equiv
EQUIV_NETLIST ?= $(CHECK_NETLIST)
EQUIV_LIBS    := $(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                   $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*))) \
                 $(foreach group,INVBUF SEQ,$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib*)) \
                 $(LIBERTY_DIR)/fakeram_256x128.lib $(LIBERTY_DIR)/fakeram_256x64.lib

$(EQUIV)/in/ref.v: $(RTL)
	@mkdir -p $(@D)
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --threads $(THREADS) --findings $(EQUIV)/in/ref.findings -o $@ $(RTL) > $(EQUIV)/ref.log 2>&1 \
	  || { tail -5 $(EQUIV)/ref.log; exit 1; }

# With scan flops (SDFH) in the candidate, eqcheck's search in mode replace
# finds no relation between the registers, even with scan_en held at 0, so
# the copy carries plain flops. The copy refuses a scan enable pin that does
# not follow scan_en through buffers and pairs of inverters, or a tie to 0.
$(EQUIV)/in/layout.v: $(EQUIV_NETLIST) scripts/netlist_copy.py
	@mkdir -p $(@D)
	python3 scripts/netlist_copy.py $(EQUIV_NETLIST) $@ --drop-port scan_out --scan-enable scan_en

# The stages of the level's synthesis guide the search; nothing in them is
# taken as proved
$(EQUIV)/in/st: $(BUILD)/synth.v
	rm -rf $@ && mkdir -p $(@D) && cp -r $(BUILD)/synth_stages $@

$(EQUIV)/job.yaml: tools/equiv.yaml
	@mkdir -p $(@D)
	libraries=$$(printf "'%s', " $(EQUIV_LIBS)); \
	sed -e "s|@LIBERTY_FILES@|$${libraries%, }|" -e "s|@THREADS@|$(THREADS)|" $< > $@

equiv: $(EQUIV)/in/ref.v $(EQUIV)/in/layout.v $(EQUIV)/in/st $(EQUIV)/job.yaml
	cd "$$(realpath $(EQUIV))"; \
	start=$$(date +%s); \
	eqcheck --config job.yaml 2>&1 | tee equiv.log; \
	echo "equiv: passed in $$(( $$(date +%s) - start )) s"

# ------------------------------------------------------------------ stall at the cost register
# The winning cost register with the stall left out of its gate enable,
# proved against the RTL from reset. COST_CANDIDATE_RTL gives another copy
# to prove, such as a planted fault. Only exit 0 passes.
COST_PROOF         := $(CHECKS)/cost_enable
COST_CANDIDATE_RTL ?= $(patsubst rtl/%,$(COST_PROOF)/rtl/%,$(RTL))

$(COST_PROOF)/rtl/ame_compare.sv: $(RTL)
	@mkdir -p $(@D)
	cp $(filter-out rtl/ame_compare.sv,$(RTL)) $(@D)/
	sed 's/(((load | decide) & ~stall) | rst)/((load | decide) | rst)/' rtl/ame_compare.sv > $@
	! cmp -s rtl/ame_compare.sv $@

$(COST_PROOF)/in/ref.v: $(RTL)
	@mkdir -p $(@D)
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(THREADS) \
	  --findings $(COST_PROOF)/in/ref.findings -o $@ $(RTL) > $(COST_PROOF)/ref.log 2>&1 \
	  || { tail -5 $(COST_PROOF)/ref.log; exit 1; }

.PHONY: cost-proof

cost-proof: $(COST_PROOF)/rtl/ame_compare.sv $(COST_PROOF)/in/ref.v tools/cost_enable.yaml
	rm -rf $(COST_PROOF)/st $(COST_PROOF)/in/candidate.v
	$(SYNTH) --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --period 842 --same-polarity --registers keep \
	  --provable --effort 0 --threads $(THREADS) --stages $(COST_PROOF)/st -o $(COST_PROOF)/in/candidate.v \
	  $(COST_CANDIDATE_RTL) > $(COST_PROOF)/candidate.log 2>&1 || { tail -5 $(COST_PROOF)/candidate.log; exit 1; }
	libraries=$$(printf "'%s', " $(EQUIV_LIBS)); \
	sed -e "s|@LIBERTY_FILES@|$${libraries%, }|" -e "s|@THREADS@|$(THREADS)|" tools/cost_enable.yaml \
	  > $(COST_PROOF)/job.yaml
	cd "$$(realpath $(COST_PROOF))"; \
	start=$$(date +%s); \
	status=0; eqcheck --config job.yaml > proof.log 2>&1 || status=$$?; \
	grep -h "Verdict\|diagnosis" proof.log | cut -c1-400; \
	echo "cost-proof: exit $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ]

# ------------------------------------------------------------------ reset from unknown
# The kit's cell models are RVT only, so the netlist copy takes their names.
XCHECK         := $(CHECKS)/xcheck
XCHECK_BENCH   := tests/xcheck/ame_xcheck_tb.sv
XCHECK_RTL     ?= $(RTL)
XCHECK_NETLIST ?= $(BUILD)/synth.v

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(XCHECK_BENCH) $(XCHECK_RTL)
	@mkdir -p $(XCHECK)
	$(SIM) $(SIM_FLAGS) --top ame_xcheck_tb $(XCHECK_BENCH) $(XCHECK_RTL) $(MACRO_MODELS) $(CELL_MODELS) \
	  2>&1 | tee $(XCHECK)/rtl.log
	grep -qx "XCHECK PASS" $(XCHECK)/rtl.log

$(XCHECK)/netlist.v: $(XCHECK_NETLIST) scripts/netlist_copy.py
	@mkdir -p $(@D)
	python3 scripts/netlist_copy.py $(XCHECK_NETLIST) $@ --flavour R

xcheck-netlist: $(XCHECK_BENCH) $(XCHECK)/netlist.v
	$(SIM) $(SIM_FLAGS) --top ame_xcheck_tb $(XCHECK_BENCH) $(XCHECK)/netlist.v $(MACRO_MODELS) $(CELL_MODELS) \
	  2>&1 | tee $(XCHECK)/netlist.log
	grep -qx "XCHECK PASS" $(XCHECK)/netlist.log

# ------------------------------------------------------------------ corner-to-corner loop
LOOP          := $(CHECKS)/loop
LOOP_BENCH    := tests/loop/ame_loop_tb.sv
LOOP_RTL      ?= $(RTL)
LOOP_ARGS     ?=

loop-check: $(LOOP_BENCH) $(LOOP_RTL)
	@mkdir -p $(LOOP)
	$(SIM) $(SIM_FLAGS) --top ame_loop_tb $(LOOP_BENCH) $(LOOP_RTL) $(MACRO_MODELS) $(CELL_MODELS) $(LOOP_ARGS) \
	  2>&1 | tee $(LOOP)/loop.log
	grep -qx "LOOP PASS" $(LOOP)/loop.log

# ------------------------------------------------------------------ clock gating rule
# The gating bench checks every clock gate against the rule of the
# specification, section 5, and holds the stall to the one-job rule.
GATING        := $(CHECKS)/gating
GATING_BENCH  := tests/gating/ame_gating_rules.sv tests/gating/ame_gating_tb.sv
GATING_RTL    ?= $(RTL)
GATING_RUNS   := stalls,1 resets,2

.PHONY: gating-check

gating-check: $(GATING_BENCH) $(GATING_RTL)
	@mkdir -p $(GATING)
	for run in $(GATING_RUNS); do \
	  log=$(GATING)/$${run%,*}.log; \
	  if ! $(SIM) $(SIM_FLAGS) --top ame_gating_tb $(GATING_BENCH) $(GATING_RTL) $(MACRO_MODELS) $(CELL_MODELS) \
	         +test=$${run%,*} +seed=$${run#*,} > $$log 2>&1 || ! grep -qx "BENCH PASS" $$log; then \
	    { grep -m3 "violation" $$log; grep -m3 "Error\|ERROR" $$log; grep -m3 "GATING error" $$log; grep "BENCH FAIL" $$log; } \
	      || true; \
	    exit 1; \
	  fi; \
	  echo "gating: $${run%,*} passed"; \
	done

# ------------------------------------------------------------------ design testbench
# Runs of the design's own testbench in the simulator, for the planted
# faults of its checks; BENCH_RUNS lists test,seed pairs.
BENCH         := $(CHECKS)/bench
BENCH_FILES   := tb/ame_model_pkg.sv tb/ame_tb.sv
BENCH_RTL     ?= $(RTL)
BENCH_RUNS    ?= smoke,1 rst_fabric,8

.PHONY: bench-check

bench-check: $(BENCH_FILES) $(BENCH_RTL)
	@mkdir -p $(BENCH)
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH)/$${run%,*}.log; \
	  if ! $(SIM) $(SIM_FLAGS) --top ame_tb $(BENCH_FILES) $(BENCH_RTL) $(MACRO_MODELS) $(CELL_MODELS) \
	         +test=$${run%,*} +seed=$${run#*,} > $$log 2>&1 || ! grep -qx "BENCH PASS" $$log; then \
	    { grep -m5 "ERROR\|Error" $$log; grep "BENCH FAIL" $$log; } || true; \
	    exit 1; \
	  fi; \
	  echo "bench: $${run%,*} passed"; \
	done

# ------------------------------------------------------------------ register block crossing
# The crossing bench runs the register block alone, with its resets given
# as the synchronizers deliver them. CROSSING_RUNS lists period,seed pairs,
# one for each clk period.
CROSSING       := $(CHECKS)/crossing
CROSSING_BENCH := tests/crossing/ame_crossing_tb.sv
CROSSING_RTL   ?= rtl/levels/$(LEVEL)/ame_level_pkg.sv rtl/ame_pkg.sv rtl/ame_clock_gate.sv rtl/ame_sync.sv \
                  rtl/ame_regs.sv
CROSSING_RUNS  := 0.842,1 0.8,2

.PHONY: crossing-check

crossing-check: $(CROSSING_BENCH) $(CROSSING_RTL)
	@mkdir -p $(CROSSING)
	for run in $(CROSSING_RUNS); do \
	  log=$(CROSSING)/clk_$${run%,*}.log; \
	  if ! $(SIM) $(SIM_FLAGS) --top ame_crossing_tb $(CROSSING_BENCH) $(CROSSING_RTL) $(CELL_MODELS) \
	         +period_ns=$${run%,*} +seed=$${run#*,} > $$log 2>&1 || ! grep -qx "CROSSING PASS" $$log; then \
	    { grep -m5 "ERROR" $$log; grep "CROSSING FAIL" $$log; } || true; \
	    exit 1; \
	  fi; \
	  echo "crossing: clk $${run%,*} ns passed"; \
	done

# ------------------------------------------------------------------ scan shift
SCAN_SIM      := $(CHECKS)/scan_sim
SCAN_BENCH    := tests/scan/ame_scan_tb.sv
SCAN_NETLIST  ?= $(CHECK_NETLIST)
SCAN_CHAINS   ?= $(BUILD)/scan_chains.txt

$(BUILD)/scan_chains.txt: $(BUILD)/scan_stitch.odb

$(SCAN_SIM)/netlist.v: $(SCAN_NETLIST) scripts/netlist_copy.py
	@mkdir -p $(@D)
	python3 scripts/netlist_copy.py $(SCAN_NETLIST) $@ --flavour R

scan-sim: $(SCAN_BENCH) $(SCAN_SIM)/netlist.v $(SCAN_CHAINS) scripts/scan_chain_args.py
	chains=$$(python3 scripts/scan_chain_args.py $(SCAN_CHAINS)); \
	$(SIM) $(SIM_FLAGS) --top ame_scan_tb $(SCAN_BENCH) $(SCAN_SIM)/netlist.v $(MACRO_MODELS) $(CELL_MODELS) \
	  $$chains 2>&1 | tee $(SCAN_SIM)/scan_sim.log
	grep -qx "SCAN PASS" $(SCAN_SIM)/scan_sim.log

# ------------------------------------------------------------------ threshold mix
check-slvt: $(CHECK_DEF)
	AME_CHECK_DEF=$(CHECK_DEF) $(VIEWER_RUN) -threads $(THREADS) scripts/check_threshold.tcl

# ------------------------------------------------------------------ clock tree
# Needs a database with a clock tree. CLOCK_SPEF names the routed SPEF of
# each corner with % standing for the corner (route_%.spef). Without it the
# placement estimate is used.
CLOCK_DB      ?= $(BUILD)/cts.odb
CLOCK_SDC     ?= $(BUILD)/synth.sdc
CLOCK_SPEF    ?=

clock-skew:
	@mkdir -p $(CHECKS)
	for corner in slow typical fast; do \
	  AME_SKEW_CORNER=$$corner AME_SKEW_DB=$(CLOCK_DB) AME_SKEW_SDC=$(CLOCK_SDC) $(if $(CLOCK_SPEF),AME_SKEW_SPEF=$(subst %,$$corner,$(CLOCK_SPEF))) \
	  $(PNR_RUN) scripts/clock_skew.tcl 2>&1 | tee $(CHECKS)/clock_skew_$$corner.log; \
	done

# ------------------------------------------------------------------ register port on a netlist
# The design bench's register test on a gate-level netlist. The copy is
# made on every run, so that a change of REGS_NETLIST is never masked by
# an older copy.
REGS_CHECK    := $(CHECKS)/regs_netlist
REGS_NETLIST  ?= $(BUILD)/synth.v
REGS_TEST     ?= registers
REGS_SEED     ?= 11
REGS_ARGS     ?=

.PHONY: regs-netlist

regs-netlist: $(BENCH_FILES) $(REGS_NETLIST) scripts/netlist_copy.py
	@mkdir -p $(REGS_CHECK)
	python3 scripts/netlist_copy.py $(REGS_NETLIST) $(REGS_CHECK)/netlist.v --flavour R
	$(SIM) $(SIM_FLAGS) --top ame_tb $(BENCH_FILES) $(REGS_CHECK)/netlist.v $(MACRO_MODELS) $(CELL_MODELS) \
	  +test=$(REGS_TEST) +seed=$(REGS_SEED) $(REGS_ARGS) > $(REGS_CHECK)/netlist.log 2>&1 || true
	grep -m 60 "^ERROR\|^BENCH\|^test " $(REGS_CHECK)/netlist.log || true
	grep -qx "BENCH PASS" $(REGS_CHECK)/netlist.log
