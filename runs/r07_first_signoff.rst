..
   ==========================================================================
   r07_first_signoff.rst : first whole sign-off run on the routed block
   ==========================================================================

==================================
R07 First whole sign-off run
==================================

``make signoff`` rebuilt every stage from commit b58acce (the stacked
columns of R06, clock trees, routing, one ECO round and the GDS merge)
and ran ``signoff run signoff/ame.toml`` whole, then the project's own
checks. The run took 37 minutes on 4 threads. The routed database gave
clk +16.0 ps at SS and hold +8.5 ps at FF in the flow's own report after
the ECO, and global routing ended without overflow once the columns stood
flush with the core edges (the gap between stacked macros grew from 2.4
to 6.7 um; one gcell edge between lanes 1 and 2 had been over by one
track).

The verdict and the failing items were:

.. code-block:: text

   FAIL  structure    fail unread_input: 30 unread inputs not listed: htrans[0], hwdata[10] ...
   FAIL  crossings    fail unlisted/func: 143 crossings with no [[crossing]] entry
   FAIL  ir           fail drop/VDD: 4.2569 % (at most 3), 29.8 mV at clkbuf_8_8__f_clk (97.578, 176.31)
                      fail drop/VSS: 4.0299 % (at most 3), 28.2 mV at u_src_store.u_ram.u_macro (12.68, 25.104)
   FAIL  drc          fail rule/M6.W.2: 98 of 'Max. vertical width of M6 : 640nm'
                      fail rule/V7.M7.EN.1: 20 of 'Min. enclosure of V7 by M7 on at least two opposite sides'
   figures: synth_cells=58809 cell_area_um2=10523 power_mw=102.94 setup_slack_ns=0.025187
            hold_slack_ns=0.004669 step_cycles_at_four_lanes=166
   SIGNOFF FAIL ame (not signed off): 24 passed; failed: structure, crossings, ir, drc, record

Slack passed in both modes at SS, TT and FF (36 items), as did the
clocks, electrical, sdc, constrained and exceptions checks, equivalence
with the synthesized netlist and with the RTL, gate simulation from four
start states, coverage, mutants, LVS, routing, grid and macros. The
project's own checks passed on the routed netlist: no unknown control
output after reset, all 16 chains shift, the routed netlist proved equal
to the RTL in 51 s, and the clock skew at FF was 15.0 ps over 11,370
registers (insertion 146 to 161 ps).

Structure and crossings failed on the configuration, not the design: the
unread inputs are write-data bits of reserved register fields and the
low bit of ``htrans``, and the crossings are the reset synchronizers, the
handshake's request and acknowledge and its holding registers. Each is
now listed with its scheme or reason. The IR drop and the two DRC rules
of the power grid are open in ``signoff/pending``.
