# ============================================================================
# handoff.mk : views for the level above, and their checks
# ============================================================================

# Included by the Makefile, which sets BUILD, DESIGN, LOGS and the tool
# commands.

# ------------------------------------------------------------------ hand-off
# Views for the level above: layout, abstract, netlist, timing and
# parasitics of each corner, and the constraints of each mode.
HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_VIEWS   := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
                   $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc

handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v &: $(BUILD)/final.odb flow/handoff_views.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	$(PNR_RUN) flow/handoff_views.tcl 2>&1 | tee $(LOGS)/handoff_views.log

# The timing views are written from constraints without the port drivers,
# which the views would otherwise count into every arc from an input.
$(HANDOFF)/$(DESIGN)_model.sdc: $(BUILD)/synth.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: $(BUILD)/final.odb $(HANDOFF)/$(DESIGN)_model.sdc \
                                                        flow/handoff_corner.tcl flow/settings.tcl
	AME_CORNER=$* $(PNR_RUN) flow/handoff_corner.tcl 2>&1 | tee $(LOGS)/handoff_$*.log

$(HANDOFF)/$(DESIGN)_func.sdc: $(FUNC_SDC) $(HANDOFF)/$(DESIGN)_slow.spef flow/handoff_mode.tcl
	AME_MODE=func AME_MODE_SDC=$(FUNC_SDC) $(PNR_RUN) flow/handoff_mode.tcl 2>&1 | tee $(LOGS)/handoff_func.log

$(HANDOFF)/$(DESIGN)_shift.sdc: $(SHIFT_SDC) $(HANDOFF)/$(DESIGN)_slow.spef flow/handoff_mode.tcl
	AME_MODE=shift AME_MODE_SDC=$(SHIFT_SDC) $(PNR_RUN) flow/handoff_mode.tcl 2>&1 | tee $(LOGS)/handoff_shift.log
