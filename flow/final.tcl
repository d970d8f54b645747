# ============================================================================
# final.tcl : final database, DEF and netlist with their checks
# ============================================================================

# The metal-only change of release 1.2 ends here too, from its own stage
set stage_input $::env(AME_RESULTS)/[expr {[info exists ::env(AME_FINAL_FROM)] ? $::env(AME_FINAL_FROM) : "spares"}].odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# ------------------------------------------------------------------ checks
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------ views
# The netlist leaves out taps, decaps and fillers, which have no signal
# pin and no Liberty view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_db $ame(results)/final.odb
write_def $ame(results)/final.def
write_verilog -remove_cells $physical $ame(results)/final.v
