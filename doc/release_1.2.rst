..
   ==========================================================================
   release_1.2.rst : Moulins-AME release 1.2
   ==========================================================================

==========================
Moulins-AME release 1.2
==========================

1. Release
==========

Release 1.2 of ``ame`` is release 1.1's routed layout with one change of
the register port's function, made on metal alone. Its sources are commit
54798fc. A clean checkout of that commit rebuilt release 1.1 from its own
commit, made the change on it, rebuilt the hand-off views, and passed:

.. image:: layout_1.2.png
   :width: 600
   :alt: Routed layout of release 1.2

- the whole sign-off, ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS="--record
  --seed 27"``: SIGNOFF PASS and every own check passing (run R28);
- the release bars on the same database, ``signoff run signoff/ame.toml
  --release``: SIGNOFF PASS with nothing open (run R29).

The first whole run, R27, failed on a missing synthesized netlist, which
``make signoff`` did not build (R27, record ``runs/r26_release_1_2.rst``).
Later commits add records, documents and bench tests for three survivors
of draw 27 (0dc79f0), and change nothing that the layout is built from.

2. The change
=============

The change is a change of the specification, which is the reason for an
RTL change after the freeze at 697a24e. The interface specification,
sections 7.1, 7.2, 8.2 and 9, states it:

- a NONSEQ or SEQ write with ``hsize`` = 2 and ``haddr[1:0]`` = 0 to ID,
  JOBS, STEPS, BUSY_CYCLES or STALL_CYCLES gets the two-cycle ERROR
  response and has no effect, where release 1.1 ignored it with OKAY;
- STATUS bit 7, BUS_ERROR, is set at the end of the first cycle of every
  ERROR response and cleared by a write of bit 7 to STATUS or by the
  fabric reset, a set winning over a clear in the same cycle. It lives in
  the fabric domain and reads its value in a compute reset.

The register block (``rtl/ame_regs.sv``, commit fbe3122) is the only RTL
file that changed. The reference model does not model the register
port, so it did not change.

3. What changed since 1.1
=========================

The changes are listed in the following table.

=========================  ==================================================================
Item                       Change
=========================  ==================================================================
RTL                        the register block's legal term and BUS_ERROR (fbe3122)
Layout                     14 spares of clusters c01, c04, c39 and c43 rewired by the stage
                           ``eco`` (``eco/eco.tcl``, ``eco/patch.tcl``); 30 nets routed, every
                           other wire held; masks M2 to M7 and V1 to V6 changed (R26)
Sign-off configuration     ``files`` name the metal-only layout and the 1.2 netlist;
                           ``[frozen]`` holds it to release 1.1 with base layers, and the
                           BUS_ERROR flop as the clock tree's one exception
Testbenches                register-port cases of the new rules in the design bench; the
                           gating bench's width code, reset hold and window macro rules,
                           with five planted faults
Own checks                 ``regs-routed`` (the register test on both routed netlists),
                           ``gds-diff`` (the metal-only rule on the two GDS files); the spare
                           check and view leave out spares in use
Hand-off views             Liberty and SDC of both modes rebuilt; LEF and scan chains
                           byte-equal to 1.1's; spare list without the 14 used spares
CI                         release 1.1 rebuilt, the change made and its netlist proved
=========================  ==================================================================

The figures of releases 1.1 and 1.2 stand side by side in the R28
record. Setup, hold, clk skew, drop, power, SLVT share, the outline and
the cells are unchanged within rounding. The worst hclk path now ends at
``hreadyout`` (482.6 ps of slack against 492.5 before), and the hclk skew
rose from 4.7 to 20.5 ps at SS, since the BUS_ERROR flop's clock comes
18.7 ps after the mean of the hclk port registers through its rerouted
gated leaf (R28).

4. What was checked
===================

The sign-off command checked the bench on RTL, on the synthesized netlist
and on the final netlist; coverage; mutants; equivalence of the final
netlist with the 1.2 netlist and with the RTL; clock-domain crossings;
the frozen comparison with release 1.1; setup and hold in both modes at
SS, TT and FF on extracted parasitics with 5% OCV; port budgets and skew
of both clocks; slew, capacitance and fanout; the power grid and its
static drop; power; DRC; the tracing of the GDS to every pin; placement,
macros and routing; the constraints of both modes; the committed views
against rebuilt ones; the outline goal; and the nineteen planted faults
of the project's own checks. ``make signoff`` then ran the own checks:
four-state reset on RTL and the routed netlist, the corner-to-corner
loop, the gating bench, scan shift on the routed netlist, the equivalence
proof, clock skew and its planted fault, the floorplan, spare and SLVT
checks, the register test on both releases' routed netlists, the GDS
comparison, and the hand-off checks with their planted faults.

5. What was not checked
=======================

- DRC runs on a sample of 107 of the die's 532 windows a draw, weighted
  by signal wires. Eighteen draws of release 1.2 (the default, 22 to 37)
  cover all 22 windows that hold a changed wire, all clean, and 308 of the
  444 windows that hold layout. The other 136 hold no changed wire and
  were not drawn on release 1.2 (R30, ``runs/r30_drc_windows.txt``).
- The proof of the from-scratch placement of the 1.2 RTL, which CI builds
  for its placement checks, ended undecided after 1748 s (R26). The
  released netlist is proved, and the from-scratch one passes the
  register and smoke tests in the simulator.
- The BUS_ERROR flop stands outside the scan chains, since a metal-only
  change cannot reorder them, so its stuck-at faults and those of its
  four next-state gates are not covered by scan.
- A set and a clear of BUS_ERROR in the same cycle cannot be made from the
  port, so that rule is in the RTL and the specification but no test
  reaches it.
- Mutants: the default draw leaves the two survivors of release 1.1
  (the rate registers' gate held open, the stall at the cost register),
  argued equivalent with gating bench rules (R21). Draw 27 leaves three
  that cannot change a port (R26 record, section 5), after tests added
  in 0dc79f0 caught two others. The mutant flow binds no gating rule,
  so those rules do not count there.
- The gating bench runs on RTL, and its cell probe on the mutants'
  netlist; it was not run on the routed netlist.
- Zero-delay simulation cannot show metastability at the crossing.
- The fakeram macros have typical timing views only, used at every corner
  with twice the derate, and no layout. Every timing, power and drop
  figure that touches a macro is an estimate.
- The timing views leave the 5% derate of their clock-to-output arcs to
  the level that reads them (integration notes, section 4).

6. Rebuilding the releases
==========================

From a clean checkout of 54798fc with the machine's tools
(``tools/README.rst``):

.. code-block:: text

   make signoff SIGNOFF_JOBS=8     # release 1.1 again, the change, the views, sign-off and own checks
   make layout                     # release 1.1 again and the change alone, into build/eco/
   make handoff                    # the views, into build/eco/handoff/
   make views                      # the committed copies in views/
   make release-1.1                # release 1.1's layout and views, from 934d962, in build/release-1.1/
   make release-1.0                # release 1.0's layout and views, from 2d7c19b, in build/release-1.0/

Release 1.1's committed views are those of commit 934d962 and release
1.0's those of 2d7c19b (``git show 934d962:views/ame.lef``). ``make
release-1.1`` gave release 1.1's DEF (SHA-256 0e73cadd) and its eight
committed views byte for byte (R26). A rebuilt GDS differs from an
earlier one only in the dates that the stream writes.
