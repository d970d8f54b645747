# ============================================================================
# tools.mk : tool commands for synthesis, layout and pictures
# ============================================================================

# ------------------------------------------------------------------ synthesis
SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_RUN      := $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION  := $(SYNTH) --version

# ------------------------------------------------------------------ layout
PNR            := laypnr
PNR_OPTIONS    := tools/pnr_options.tcl
PNR_RUN        := AME_TOOL_OPTIONS=$(PNR_OPTIONS) $(PNR) -exit
PNR_VERSION    := $(PNR) -version

# ------------------------------------------------------------------ pictures and checks
VIEWER         := openroad
VIEWER_RUN     := QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit
VIEWER_VERSION := $(VIEWER) -version

# ------------------------------------------------------------------ GDS
STREAM         := $(or $(PYTHON_EXE),python3)
STREAM_RUN     := $(STREAM)
STREAM_VERSION := $(STREAM) -c "import klayout; print('klayout', klayout.__version__)"
