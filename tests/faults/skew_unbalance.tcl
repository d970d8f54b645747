# ============================================================================
# skew_unbalance.tcl : one register clocked from the port
# ============================================================================

set block_db $::env(AME_FAULT_DB)
set fault_db $::env(AME_FAULT_OUT)

read_db $block_db
set block [ord::get_db_block]

# The register leaves its leaf net for the root, so it is clocked well
# ahead of every other register on clk
set root [[$block findBTerm clk] getNet]
set victim [$block findInst {u_seq.busy_cycles_q[10]$_DFF_P_}]
if {$victim eq "NULL"} {
    error "no victim register in $block_db"
}
set pin [$victim findITerm CLK]
$pin disconnect
$pin connect $root

write_db $fault_db
