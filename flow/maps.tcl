# ============================================================================
# maps.tcl : placement density and congestion maps of a placed layout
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

# The congestion map is the viewer's estimate from pin boxes (RUDY), since
# the router's own grid is not kept in the DEF; the macros and the notch
# show as full because they are blocked
foreach {map file} [list "Placement Density" $::env(AME_DENSITY_MAP) "Estimated Congestion (RUDY)" $::env(AME_CONGESTION_MAP)] {
    set options {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
        lappend options -display_option [list Layers/$layer false]
    }
    lappend options -display_option [list "Heat Maps/$map" true]
    save_image -width 900 {*}$options $file
}
