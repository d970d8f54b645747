# ============================================================================
# gate_faults.tcl : plants one fault of each kind before the gate
# ============================================================================

set stage_input $::env(AME_RESULTS)/global_place.odb
source flow/load.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------------ unclocked register
set victim [$block findInst {u_seq.busy_cycles_q[10]$_DFF_P_}]
[$victim findITerm CLK] disconnect

# ------------------------------------------------------------------ overlapping macros
set macros [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}]
set moved [lindex $macros 0]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[lindex $macros 1] getLocation]

# ------------------------------------------------------------------ open supply pin
foreach inst [$block getInsts] {
    if {[string match TAP* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "POWER"} {
                $iterm disconnect
            }
        }
        break
    }
}

# The constraint that matches nothing comes from AME_GATE_SDCS
source flow/gate_checks.tcl
