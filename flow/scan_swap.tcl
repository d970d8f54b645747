# ============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ============================================================================

set stage_input $::env(AME_RESULTS)/pdn.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm $ame(scan_enable)] getNet]

# ------------------------------------------------------------------ swap
# ASAP7's scan flop SDFH has only QN, like the DFFHQN it replaces, so the
# functional nets move across unchanged and the chains invert at each flop.
# SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        if {[string match DFF* [$master getName]]} {
            error "[$inst getName] is a [$master getName], which has no scan twin"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
}
global_connect
puts "Swapped $swapped flops for scan flops"

write_db $ame(results)/scan_swap.odb
write_def $ame(results)/scan_swap.def
