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
PNR_RUN        := $(PNR) -exit
PNR_VERSION    := $(PNR) -version

# ------------------------------------------------------------------ pictures and checks
VIEWER         := openroad
VIEWER_RUN     := QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit
VIEWER_VERSION := $(VIEWER) -version
