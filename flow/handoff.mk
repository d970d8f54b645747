# ============================================================================
# handoff.mk : views for the level above, and their checks
# ============================================================================

# Included by the Makefile, which sets LAYOUT, DESIGN, THREADS and the
# tool commands.

# ------------------------------------------------------------------ hand-off
# Every view comes from the one routed database, final.odb of the released
# layout. HANDOFF can be given on the command line to build the views again
# elsewhere.
HANDOFF         := $(LAYOUT)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
# One set of views serves the part and the grade: the constraints of each
# mode come at each frequency, ame_MODE.sdc at 842 ps and ame_1250_MODE.sdc
# at 800 ps. A configuration's checks read its own (HANDOFF_TAG).
HANDOFF_SDC_SETS := $(HANDOFF_MODES) $(addprefix 1250_,$(HANDOFF_MODES))
HANDOFF_TAG     := $(if $(GRADE),$(GRADE)_)
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_SPEFS   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_SDCS    := $(foreach set,$(HANDOFF_SDC_SETS),$(HANDOFF)/$(DESIGN)_$(set).sdc)
HANDOFF_SCAN    := $(HANDOFF)/$(DESIGN)_scan_chains.txt
HANDOFF_SPARES  := $(HANDOFF)/$(DESIGN)_spares.txt
HANDOFF_VIEWS   := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
                   $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_SCAN) $(HANDOFF_SPARES)
HANDOFF_COMMON  := flow/handoff_common.tcl flow/settings.tcl
HANDOFF_RUN     := AME_RESULTS=$(abspath $(LAYOUT)) AME_HANDOFF=$(abspath $(HANDOFF)) $(PNR_RUN)
HANDOFF_OPEN_RUN := AME_RESULTS=$(abspath $(LAYOUT)) AME_HANDOFF=$(abspath $(HANDOFF)) $(VIEWER_RUN)

.PHONY: handoff views handoff-check handoff-check-lef handoff-check-lib handoff-check-netlist \
        handoff-check-sdc handoff-faults

handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/$(DESIGN).gds: $(LAYOUT)/final.gds scripts/handoff_gds.py
	@mkdir -p $(@D)
	$(STREAM_RUN) scripts/handoff_gds.py $< $@ --top $(DESIGN)

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v &: $(LAYOUT)/final.odb $(LAYOUT)/floorplan_sizes.tcl \
                                                  flow/handoff_views.tcl $(HANDOFF_COMMON)
	@mkdir -p $(@D) $(LAYOUT)/logs
	$(HANDOFF_RUN) flow/handoff_views.tcl 2>&1 | tee $(LAYOUT)/logs/handoff_views.log

$(HANDOFF_SCAN): $(LAYOUT)/final.odb flow/handoff_scan.tcl $(HANDOFF_COMMON)
	@mkdir -p $(@D) $(LAYOUT)/logs
	$(HANDOFF_RUN) flow/handoff_scan.tcl 2>&1 | tee $(LAYOUT)/logs/handoff_scan.log

$(HANDOFF_SPARES): $(LAYOUT)/final.odb flow/handoff_spares.tcl flow/spare_settings.tcl $(HANDOFF_COMMON)
	@mkdir -p $(@D) $(LAYOUT)/logs
	$(HANDOFF_RUN) flow/handoff_spares.tcl 2>&1 | tee $(LAYOUT)/logs/handoff_spares.log

# The timing views are written from the functional constraints without
# the port drivers, which the views would otherwise count into every arc
# from an input, and without the port budgets, which a view leaves aside.
$(HANDOFF)/$(DESIGN)_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^source /d' -e '/at_mean_arrival/d' \
	    -e '/^set_input_delay/d' -e '/^set_output_delay/d' $< > $@

$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef &: $(LAYOUT)/final.odb $(LAYOUT)/final.def $(HANDOFF)/$(DESIGN)_model.sdc \
                                                          flow/handoff_corner.tcl flow/handoff_spef.tcl $(HANDOFF_COMMON)
	@mkdir -p $(@D) $(LAYOUT)/logs
	AME_CORNER=$* $(HANDOFF_OPEN_RUN) flow/handoff_spef.tcl 2>&1 | tee $(LAYOUT)/logs/handoff_spef_$*.log
	AME_CORNER=$* $(HANDOFF_RUN) flow/handoff_corner.tcl 2>&1 | tee $(LAYOUT)/logs/handoff_$*.log

$(HANDOFF)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(HANDOFF)/$(DESIGN)_slow.spef flow/handoff_mode.tcl \
                            $(HANDOFF_COMMON)
	@mkdir -p $(LAYOUT)/logs
	AME_MODE=$* AME_MODE_SDC=$< $(HANDOFF_RUN) flow/handoff_mode.tcl 2>&1 | tee $(LAYOUT)/logs/handoff_$*.log

# ------------------------------------------------------------------ committed views
# The views that the level above reads without the flow are committed in
# views/ (views/2lane/ for the derivative), each as make handoff wrote it, so
# that sign-off can hold the committed copy to a rebuilt one.
VIEW_FILES := $(DESIGN).lef $(notdir $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_SCAN) $(HANDOFF_SPARES))

views: $(addprefix $(HANDOFF)/,$(VIEW_FILES))
	@mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

# ------------------------------------------------------------------ checks
# Each check reads the hand-off views; another file can be given on the
# command line to check that instead.
HANDOFF_CHECKS        ?= $(HANDOFF)/checks
HANDOFF_LEF           ?= $(HANDOFF)/$(DESIGN).lef
HANDOFF_LIB_DIR       ?= $(HANDOFF)
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_NETLIST       ?= $(HANDOFF)/$(DESIGN).v
HANDOFF_SDC_DIR       ?= $(HANDOFF)
HANDOFF_EQUIV         ?= 1
HANDOFF_TIMING        ?= 1
HANDOFF_SIGNOFF       ?= $(SIGNOFF_OUT)/report.json
HANDOFF_CHECK_RUN     := $(VIEWER_RUN) -threads $(THREADS)

# Resets end in their own synchronizers, and in functional mode the scan
# inputs are false, so the checks leave those ports free.
HANDOFF_RESETS        := rst_n hresetn
HANDOFF_FREE_func     := $(HANDOFF_RESETS) scan_in*
HANDOFF_FREE_shift    := $(HANDOFF_RESETS)
HANDOFF_FREE_1250_func  := $(HANDOFF_FREE_func)
HANDOFF_FREE_1250_shift := $(HANDOFF_FREE_shift)

handoff-check: handoff-check-lef handoff-check-lib handoff-check-netlist handoff-check-sdc
	@echo "handoff: every check passed"

# Size, pins and obstructions of the abstract against the routed DEF
handoff-check-lef: $(HANDOFF_LEF) $(LAYOUT)/final.def scripts/handoff_lef_check.tcl
	@mkdir -p $(HANDOFF_CHECKS)
	AME_LEF_CHECK_LEF=$(HANDOFF_LEF) AME_LEF_CHECK_DEF=$(LAYOUT)/final.def \
	  $(HANDOFF_CHECK_RUN) scripts/handoff_lef_check.tcl 2>&1 | tee $(HANDOFF_CHECKS)/lef.log

# Port checks and arcs of each corner's timing view against the routed
# block with the same corner's SPEF
handoff-check-lib: $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_LIB_DIR)/$(DESIGN)_$(corner).lib \
                     $(HANDOFF)/$(DESIGN)_$(corner).spef) \
                   $(HANDOFF)/$(DESIGN)_model.sdc scripts/handoff_port_timing.tcl scripts/handoff_port_compare.py
	@mkdir -p $(HANDOFF_CHECKS)
	status=0; \
	for corner in $(HANDOFF_CHECK_CORNERS); do \
	  ports="AME_PORTS_CORNER=$$corner AME_PORTS_SDC=$(HANDOFF)/$(DESIGN)_model.sdc"; \
	  env $$ports AME_PORTS_VIEW=flat AME_PORTS_DB=$(LAYOUT)/final.odb AME_PORTS_SPEF=$(HANDOFF)/$(DESIGN)_$$corner.spef \
	    AME_PORTS_TABLE=$(HANDOFF_CHECKS)/ports_$${corner}_block.txt \
	    $(PNR_RUN) scripts/handoff_port_timing.tcl > $(HANDOFF_CHECKS)/ports_$${corner}_block.log 2>&1 \
	    || { tail -3 $(HANDOFF_CHECKS)/ports_$${corner}_block.log; status=1; continue; }; \
	  grep "^clock " $(HANDOFF_CHECKS)/ports_$${corner}_block.log; \
	  env $$ports AME_PORTS_VIEW=model AME_PORTS_LIB=$(HANDOFF_LIB_DIR)/$(DESIGN)_$$corner.lib \
	    AME_PORTS_TABLE=$(HANDOFF_CHECKS)/ports_$${corner}_view.txt \
	    $(PNR_RUN) scripts/handoff_port_timing.tcl > $(HANDOFF_CHECKS)/ports_$${corner}_view.log 2>&1 \
	    || { tail -3 $(HANDOFF_CHECKS)/ports_$${corner}_view.log; status=1; continue; }; \
	  python3 scripts/handoff_port_compare.py $(HANDOFF_CHECKS)/ports_$${corner}_block.txt \
	    $(HANDOFF_CHECKS)/ports_$${corner}_view.txt --corner $$corner --table $(HANDOFF_CHECKS)/ports_$$corner.txt \
	    --asynchronous "$(HANDOFF_RESETS)" || status=1; \
	done; \
	exit $$status

# The netlist equals the routed database's, connection by connection, and
# the RTL by proof; with each corner's SPEF and each mode's SDC it times
# as sign-off timed the routed layout.
handoff-check-netlist: $(HANDOFF_NETLIST) $(LAYOUT)/final.def $(HANDOFF_SPEFS) $(HANDOFF_SDCS) \
                       scripts/handoff_netlist_compare.py scripts/handoff_netlist_timing.tcl scripts/handoff_slack_compare.py
	@mkdir -p $(HANDOFF_CHECKS)
	$(MAKE) --no-print-directory $(HANDOFF_CHECKS)/layout.v CHECKS=$(HANDOFF_CHECKS) CHECK_DEF=$(LAYOUT)/final.def
	python3 scripts/handoff_netlist_compare.py $(HANDOFF_NETLIST) $(HANDOFF_CHECKS)/layout.v \
	  | tee $(HANDOFF_CHECKS)/netlist.log
	if [ "$(HANDOFF_EQUIV)" = 1 ]; then \
	  $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(HANDOFF_NETLIST) CHECKS=$(HANDOFF_CHECKS) \
	    > $(HANDOFF_CHECKS)/equiv.log 2>&1 || { tail -5 $(HANDOFF_CHECKS)/equiv.log; exit 1; }; \
	  tail -1 $(HANDOFF_CHECKS)/equiv.log; \
	fi
	if [ "$(HANDOFF_TIMING)" = 1 ]; then \
	  rm -f $(HANDOFF_CHECKS)/timing.txt; \
	  for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	      AME_TIMING_CORNER=$$corner AME_TIMING_MODE=$$mode AME_TIMING_NETLIST=$(HANDOFF_NETLIST) \
	        AME_TIMING_SPEF=$(HANDOFF)/$(DESIGN)_$$corner.spef AME_TIMING_SDC=$(HANDOFF)/$(DESIGN)_$(HANDOFF_TAG)$$mode.sdc \
	        $(HANDOFF_CHECK_RUN) scripts/handoff_netlist_timing.tcl > $(HANDOFF_CHECKS)/timing_$${corner}_$$mode.log 2>&1 \
	        || { tail -3 $(HANDOFF_CHECKS)/timing_$${corner}_$$mode.log; exit 1; }; \
	      grep "^TIMING " $(HANDOFF_CHECKS)/timing_$${corner}_$$mode.log >> $(HANDOFF_CHECKS)/timing.txt; \
	    done; \
	  done; \
	  python3 scripts/handoff_slack_compare.py $(HANDOFF_CHECKS)/timing.txt $(HANDOFF_SIGNOFF) \
	    --def $(LAYOUT)/final.def --def-key $(LAYOUT)/final.def; \
	fi

# Each mode's SDC at each frequency stands alone and matches the hand-off
# netlist
handoff-check-sdc: $(HANDOFF)/$(DESIGN).v $(foreach set,$(HANDOFF_SDC_SETS),$(HANDOFF_SDC_DIR)/$(DESIGN)_$(set).sdc) \
                   scripts/handoff_sdc_check.tcl
	@mkdir -p $(HANDOFF_CHECKS)
	status=0; \
	$(foreach mode,$(HANDOFF_SDC_SETS), \
	  AME_SDC_MODE=$(mode) AME_SDC_FILE=$(HANDOFF_SDC_DIR)/$(DESIGN)_$(mode).sdc AME_SDC_NETLIST=$(HANDOFF)/$(DESIGN).v \
	    AME_SDC_FREE="$(HANDOFF_FREE_$(mode))" $(HANDOFF_CHECK_RUN) scripts/handoff_sdc_check.tcl \
	    > $(HANDOFF_CHECKS)/sdc_$(mode).log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)|passed" $(HANDOFF_CHECKS)/sdc_$(mode).log || status=1;) \
	exit $$status

# ------------------------------------------------------------------ planted faults
# Each check must stop on a bad view: an abstract with the notch blocked on
# M1 and clk moved by one M4 track, a slow view whose first setup arc
# reads as hold, a netlist with one inverter's input moved to another's
# net, and a functional SDC that sources a file, misnames job_valid and
# drops the output budget of res_valid.
HANDOFF_FAULTS := $(HANDOFF)/faults

handoff-faults: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_FAULTS)
	awk '/^  SIZE/ { width = $$2 } /^  OBS/ { obstruction = 1 } \
	     obstruction && !notch && $$1 == "RECT" { $$4 = width; notch = 1 } \
	     /^  PIN clk$$/ { clock = 1 } clock && $$1 == "RECT" { $$3 += 0.048; $$5 += 0.048; clock = 0 } { print }' \
	  $(HANDOFF)/$(DESIGN).lef > $(HANDOFF_FAULTS)/$(DESIGN).lef
	! $(MAKE) --no-print-directory handoff-check-lef HANDOFF_LEF=$(HANDOFF_FAULTS)/$(DESIGN).lef \
	  HANDOFF_CHECKS=$(HANDOFF_FAULTS)/lef > $(HANDOFF_FAULTS)/lef.log 2>&1
	grep -q "^FAIL  notch free" $(HANDOFF_FAULTS)/lef.log
	grep -q "^FAIL  pins .*clk differs" $(HANDOFF_FAULTS)/lef.log
	sed '0,/timing_type : setup_rising;/s//timing_type : hold_rising;/' $(HANDOFF)/$(DESIGN)_slow.lib \
	  > $(HANDOFF_FAULTS)/$(DESIGN)_slow.lib
	! $(MAKE) --no-print-directory handoff-check-lib HANDOFF_LIB_DIR=$(HANDOFF_FAULTS) HANDOFF_CHECK_CORNERS=slow \
	  HANDOFF_CHECKS=$(HANDOFF_FAULTS)/lib > $(HANDOFF_FAULTS)/lib.log 2>&1
	grep -q "FAIL missing in the view" $(HANDOFF_FAULTS)/lib.log
	awk '!moved && /^ INVx[0-9]+_ASAP7_75t_[A-Z]+ / && match($$0, /\.A\([^)]*\)/) { \
	       if (net == "") { net = substr($$0, RSTART, RLENGTH) } \
	       else { $$0 = substr($$0, 1, RSTART - 1) net substr($$0, RSTART + RLENGTH); moved = 1 } } { print }' \
	  $(HANDOFF)/$(DESIGN).v > $(HANDOFF_FAULTS)/$(DESIGN).v
	! $(MAKE) --no-print-directory handoff-check-netlist HANDOFF_NETLIST=$(HANDOFF_FAULTS)/$(DESIGN).v \
	  HANDOFF_CHECKS=$(HANDOFF_FAULTS)/netlist HANDOFF_EQUIV=0 HANDOFF_TIMING=0 > $(HANDOFF_FAULTS)/netlist.log 2>&1
	grep -q "^FAIL  .* differs at A" $(HANDOFF_FAULTS)/netlist.log
	cp $(HANDOFF)/$(DESIGN)_shift.sdc $(HANDOFF)/$(DESIGN)_1250_func.sdc $(HANDOFF)/$(DESIGN)_1250_shift.sdc $(HANDOFF_FAULTS)/
	sed -e '1a source /tmp/ame_budgets.tcl' -e 's/{job_valid}/{jobs_valid}/' \
	    -e '/^set_output_delay.*\[get_ports {res_valid}\]$$/d' $(HANDOFF)/$(DESIGN)_func.sdc > $(HANDOFF_FAULTS)/$(DESIGN)_func.sdc
	! $(MAKE) --no-print-directory handoff-check-sdc HANDOFF_SDC_DIR=$(HANDOFF_FAULTS) \
	  HANDOFF_CHECKS=$(HANDOFF_FAULTS)/sdc > $(HANDOFF_FAULTS)/sdc.log 2>&1
	for kind in "no source" "no machine path" "names match" "constrained"; do \
	  grep -q "^FAIL  $$kind" $(HANDOFF_FAULTS)/sdc/sdc_func.log || { echo "SDC check missed: $$kind"; exit 1; }; \
	done
	@echo "every hand-off check stopped on its planted fault: lef lib netlist sdc"
