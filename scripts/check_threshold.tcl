# ============================================================================
# check_threshold.tcl : SLVT share of the cells of a placed DEF
# ============================================================================

set slvt_limit 35.0

set platform [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach flavour {L SL R} {
    read_lef [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_lef [file join $platform lef $macro.lef]
}

if {![file readable $::env(AME_CHECK_DEF)]} {
    puts "FAIL  cannot read $::env(AME_CHECK_DEF)"
    exit 1
}
read_def $::env(AME_CHECK_DEF)

# ------------------------------------------------------------------ count
# Only cells with a signal pin count, not taps, fill, decaps or macros
set counts [dict create LVT 0 SLVT 0 RVT 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]
    if {[llength $signals] == 0} {
        continue
    }
    switch -regexp -- [$master getName] {
        {_ASAP7_75t_L$}  { dict incr counts LVT }
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        {_ASAP7_75t_R$}  { dict incr counts RVT }
        default          { dict incr counts other }
    }
}

# ------------------------------------------------------------------ verdict
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "FAIL  no cells in $::env(AME_CHECK_DEF)"
    exit 1
}
dict for {flavour count} $counts {
    puts [format "%-6s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $slvt_limit} {
    puts [format "FAIL  SLVT share %.1f%% of %d cells is over %.0f%%" $share $total $slvt_limit]
    exit 1
}
puts [format "PASS  SLVT share %.1f%% of %d cells (at most %.0f%%)" $share $total $slvt_limit]
