# ============================================================================
# spare_settings.tcl : spare cells for metal-only changes
# ============================================================================

# Kept apart from settings.tcl, which every stage reads, so that the spare
# stage starts from the release 1.0 database without rebuilding it.

# ------------------------------------------------------------------ mix
# One cluster holds the gates of a typical fix in one register group: a
# changed condition of up to a dozen gates, one flop and one clock gate.
set spare(prefix)          spare_
set spare(tie)             TIELOx1_ASAP7_75t_L
set spare(cells)           {INVx2_ASAP7_75t_L   2  BUFx2_ASAP7_75t_L   2  NAND2x1_ASAP7_75t_L 2
                            NOR2x1_ASAP7_75t_L  2  AOI21x1_ASAP7_75t_L 1  OAI21x1_ASAP7_75t_L 1
                            AOI22x1_ASAP7_75t_L 1  OAI22x1_ASAP7_75t_L 1  XOR2x1_ASAP7_75t_L  1
                            XNOR2x1_ASAP7_75t_L 1  SDFHx1_ASAP7_75t_L  1  ICGx1_ASAP7_75t_R   1}

# ------------------------------------------------------------------ count and place
# The spares are one percent of the functional cells, rounded up to whole
# clusters. Every register lies within the reach of a cluster's centre,
# measured Manhattan, and no spare stands within the mouth length of the
# open end of a channel between two macros.
set spare(share)           0.01
set spare(reach)           40.0
set spare(mouth)           8.0
set spare(channel)         50.0
set spare(row_search)      12
