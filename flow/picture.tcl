# ============================================================================
# picture.tcl : placed or routed layout as a picture
# ============================================================================

set platform [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach flavour {L SL R} {
    read_lef [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_lef [file join $platform lef $macro.lef]
}
read_def $::env(AME_DEF)

# Cells, macros, pins, the M5 straps and the M8 and M9 mesh; the rails
# and M6 straps would hide the cells
set options {}
foreach layer {M1 M2 M3 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
set width 2400
if {[info exists ::env(AME_PICTURE_WIDTH)]} {
    set width $::env(AME_PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(AME_PICTURE)
