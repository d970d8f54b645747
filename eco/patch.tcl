# ============================================================================
# patch.tcl : release 1.2 on the spare cells of release 1.1
# ============================================================================

# The gates come from the register block of the 1.2 RTL, written against
# the routed 1.1 netlist. An existing signal is named by the pin that
# drives it (INSTANCE/PIN) or by its port (port:NAME); a new net starts
# with eco_. Each gate takes the free spare of its master that lies
# nearest its anchor, an instance or a port.

# ------------------------------------------------------------------ gates
# name        master                anchor                      connections
set eco(gates) {
    {addr_3_or_2   NAND2x1_ASAP7_75t_L  _2687_  {A u_regs.ap_addr_q[3]$_DFF_P_/QN B u_regs.ap_addr_q[2]$_DFF_P_/QN Y eco_addr_3_or_2}}
    {read_only     NAND2x1_ASAP7_75t_L  _2687_  {A u_regs.ap_addr_q[4]$_DFF_P_/QN B eco_addr_3_or_2 Y eco_read_only}}
    {write         INVx2_ASAP7_75t_L    _2687_  {A u_regs.ap_write_q$_DFF_P_/QN Y eco_write}}
    {legal         AOI21x1_ASAP7_75t_L  _2687_  {A1 eco_write A2 eco_read_only B _2686_/Y Y eco_legal}}
    {not_legal     INVx2_ASAP7_75t_L    _2687_  {A eco_legal Y eco_not_legal}}
    {bus_error     SDFHx1_ASAP7_75t_L   u_regs.err_second_q$_DFF_P_  {CLK u_regs.u_gate_err.u_icg/GCLK D eco_bus_error_next QN eco_bus_error_n}}
    {hold          NOR2x1_ASAP7_75t_L   u_regs.err_second_q$_DFF_P_  {A eco_bus_error_n B u_hrst_sync.stage2$_DFF_P_/QN Y eco_bus_error_hold}}
    {status_7      NOR2x1_ASAP7_75t_L   _2629_  {A _2601_/Y B eco_bus_error_n Y eco_status_7}}
    {hrdata_7_n    NOR2x1_ASAP7_75t_L   _2629_  {A _2629_/Y B eco_status_7 Y eco_hrdata_7_n}}
    {hrdata_7      INVx2_ASAP7_75t_L    output5453  {A eco_hrdata_7_n Y eco_hrdata_7}}
    {hwdata_7      BUFx2_ASAP7_75t_L    port:hwdata[7]  {A port:hwdata[7] Y eco_hwdata_7}}
    {no_clear      NAND2x1_ASAP7_75t_L  u_regs._0510_  {A u_regs._0360_/Y B eco_hwdata_7 Y eco_no_clear}}
    {next_n        AOI21x1_ASAP7_75t_L  u_regs.err_second_q$_DFF_P_  {A1 eco_bus_error_hold A2 eco_no_clear B _2688_/Y Y eco_bus_error_next_n}}
    {next          INVx2_ASAP7_75t_L    u_regs.err_second_q$_DFF_P_  {A eco_bus_error_next_n Y eco_bus_error_next}}
}

# ------------------------------------------------------------------ rewired pins
# The data phase decode of 1.1 (_2686_/Y is its inverted legal term) feeds
# the response, the error start and the second error cycle through _2687_;
# its copy in the write strobes is left as it was, since a read-only
# register is never CTRL or STATUS. _2629_/Y is bit 7 of the 1.1 read data.
set eco(rewire) {
    {_2687_/C      eco_not_legal}
    {output5453/A  eco_hrdata_7}
}

# ------------------------------------------------------------------ signals of 1.1
# What each named 1.1 signal carries, for the reader; the equivalence
# proofs of the patched layout hold the patch to the 1.2 RTL.
#   u_hrst_sync.stage2/QN   fabric domain reset, active high
#   _2686_/Y                data phase transfer is not legal (map, size, alignment)
#   _2688_/Y                first cycle of an ERROR response
#   u_regs._0360_/Y         write to STATUS in its data phase
#   _2601_/Y                data phase address is not STATUS
#   u_regs.u_gate_err.u_icg the error response's clock gate, whose enable
#                           covers every ERROR response and every STATUS write
