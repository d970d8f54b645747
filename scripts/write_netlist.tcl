# ============================================================================
# write_netlist.tcl : Verilog netlist of a placed or routed DEF
# ============================================================================

set platform [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach flavour {L SL R} {
    read_lef [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_lef [file join $platform lef $macro.lef]
}

if {![file readable $::env(AME_NETLIST_DEF)]} {
    puts "ERROR: cannot read $::env(AME_NETLIST_DEF)"
    exit 1
}
read_def $::env(AME_NETLIST_DEF)

# Taps, fill and decaps have no signal pin, no logic and no Liberty view
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]
    if {[llength $signals] == 0} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $::env(AME_NETLIST)
