# ============================================================================
# handoff_spef.tcl : parasitics of one corner by the open extractor
# ============================================================================

source [file join [file dirname [info script]] handoff_common.tcl]
set corner $::env(AME_CORNER)
if {$ame(handoff_extractor) ne "open"} {
    puts "handoff: the router extracts the $corner parasitics"
    exit
}

# ------------------------------------------------------------------ design
read_lef [file join $ame(platform) lef asap7_tech_1x_201209.lef]
foreach flavour $ame(cell_lefs) {
    read_lef [file join $ame(platform) lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro $ame(macro_libs) {
    read_lef [file join $ame(platform) lef $macro.lef]
}
read_def $ame(results)/final.def

# ------------------------------------------------------------------ cuts
# The technology LEF gives the cut layers no resistance. Each takes the
# platform's correlated value per via, which its RC file gives in kohm.
set channel [open [file join $ame(platform) setRC.tcl]]
foreach {- layer kohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} [read $channel]] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kohms}]
}
close $channel

# ------------------------------------------------------------------ parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [file join $ame(platform) $ame(rc_rules)]
write_spef $handoff/ame_$corner.spef
set_header $handoff/ame_$corner.spef ""
