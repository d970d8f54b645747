..
   ==========================================================================
   r26_release_1_2.rst : R26 to R30, the metal-only change of release 1.2
   ==========================================================================

=================================================
R26 to R30: release 1.2, a change on metal alone
=================================================

1. The change on the 1.1 layout (R26)
=====================================

The specification change of the register port (interface specification,
sections 7.1 and 7.2) went into the RTL at fbe3122. The patch in
``eco/patch.tcl`` was written from the resynthesized register block
against the routed 1.1 netlist. The old legal term (``_2686_/Y``), the
first ERROR cycle (``_2688_/Y``), the STATUS write strobe
(``u_regs._0360_/Y``) and the STATUS select (``_2601_/Y``) were found by
tracing the cones of ``hresp``, ``hreadyout``, ``hrdata[7]`` and the
sticky bits, and the proofs below carry the patch.

On this machine ``make release-1.1`` rebuilt release 1.1 from 934d962 in
about three minutes. Its DEF was byte-equal to R24's (SHA-256 0e73cadd)
and its views to the committed copies of 1.1. The stage ``eco``
(``eco/eco.tcl``, commit e4108a6) then took about 90 s. It used the
spares in the following table.

==============  ==============  ======================  ==============================================  ==========
Gate            Spare           Cell                    Function                                        From anchor
==============  ==============  ======================  ==============================================  ==========
addr_3_or_2     spare_c43_09    NAND2x1                 ``haddr[3]`` or ``haddr[2]`` of the data phase  10.6 um
read_only       spare_c43_08    NAND2x1                 the address is a read-only register             11.0 um
write           spare_c43_14    INVx2                   the data phase is a write                       9.9 um
legal           spare_c43_06    AOI21x1                 the new legal term                              11.1 um
not_legal       spare_c43_15    INVx2                   its inverse, into the response gate ``_2687_``  11.8 um
bus_error       spare_c43_00    SDFHx1                  BUS_ERROR, on the error response's clock gate   17.1 um
hold            spare_c43_11    NOR2x1                  BUS_ERROR kept, outside the fabric reset        11.1 um
status_7        spare_c04_11    NOR2x1                  BUS_ERROR read through STATUS                   5.5 um
hrdata_7_n      spare_c04_10    NOR2x1                  bit 7 of the read data, inverted                7.3 um
hrdata_7        spare_c04_15    INVx2                   bit 7 of the read data, to ``output5453``       18.5 um
hwdata_7        spare_c01_12    BUFx2                   port buffer of ``hwdata[7]``                    35.6 um
no_clear        spare_c04_08    NAND2x1                 no write of bit 7 to STATUS                     15.3 um
next_n          spare_c04_06    AOI21x1                 BUS_ERROR's next state, inverted                22.5 um
next            spare_c39_14    INVx2                   BUS_ERROR's next state                          23.8 um
==============  ==============  ======================  ==============================================  ==========

Thirty nets were routed: the 14 new ``eco_*`` nets, the tie nets of
clusters c01, c04, c39 and c43, and twelve nets of 1.1 that gained or
lost a pin (``_1803_``, ``_1804_``, ``_1805_``, ``_1845_``, ``_2083_``,
``_2143_``, ``_2144_``, ``hwdata[7]``, ``net5453``, ``u_regs._0139_``,
the gated clock ``u_regs._0155_`` and ``u_regs._0177_``). The longest new
wire is ``eco_hwdata_7``, 114.4 um on M2 to M7, from the port buffer near
the pin at (0.04, 5.58) to cluster c04. The stage held the other 78,282
routed nets for its route and compared their shapes afterwards: none
moved, and no cell was added, removed, moved or resized.

.. code-block:: text

   ECO: 78282 routed nets held as they are
   ECO: 0 held nets moved, 0 cells added, removed, moved or resized

The router ended with the 282 markers at the notch that every route of
this die shows (tools/README.rst, section 4). A first version of the
stage also copied the held wires as special wires, and the router then
counted every via twice (643,211 cut shorts) although its rounds ended
clean; the routes of the changed nets were the same without the copies.

``make gds-diff`` compared the two GDS files layer by layer in 114 s:

.. code-block:: text

   differs: 20/0 M2 (M2 drawing), metal: 899155 -> 899224 shapes, 0 texts changed, XOR 0.6184 um2 in 155 boxes within (2.5430, 12.5280) - (28.7690, 109.8180)
   differs: 70/0 M7 (M7 drawing), metal: 17982 -> 17985 shapes, 0 texts changed, XOR 0.9581 um2 in 1 box within (22.0160, 77.6210) - (22.0480, 107.5630)
   instance changes: 0 with base layers, 492 of metal and via only
   verdict: PASS, metal-only, changed M1 (19/0), M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0), V4 (45/0), M5 (50/0), V5 (55/0), M6 (60/0), V6 (65/0), M7 (70/0), no base layer differs

M2 to M7 and V1 to V6 differ. M1 differs only in its count of shapes,
from the enclosures of new V1 vias over pins, with no area in the XOR, so
its mask is the same. The script was seen failing on a well box added to
the 1.1 GDS, on a NAND2 moved by 0.054 um and on a cut-off file, and
passing on an added M2 wire.

On this layout the equivalence proof of the routed netlist against the
RTL passed in 55 s (``EQUIVALENT (exit 0)``), the register test passed on
the routed netlist of 1.2 and failed on that of 1.1 (``make
regs-routed``), and the sign-off groups of logic, timing, placement and
routing passed (``--only``, 14 groups). ``frozen`` held ports, placement,
base layers, pins, pin order, outline and clock tree, with the one
allowed change of the clock tree. The LEF and the scan chain view were
byte-equal to 1.1's.

The register port's paths, from ``scripts/register_port_paths.tcl`` on
the stage's extraction, are given in the following table.

====================  ==================  ==================  ==========================================
Path end              1.1 setup / hold    1.2 setup / hold    Worst start in 1.2
====================  ==================  ==================  ==========================================
``hresp``             613.3 / 49.8 ps     545.6 / 49.8 ps     ``u_regs.ap_addr_q[3]`` (setup)
``hreadyout``         567.7 / 48.4 ps     482.6 / 62.6 ps     ``u_regs.ap_addr_q[3]`` (setup)
``hrdata[7]``         524.9 / 50.8 ps     486.0 / 64.5 ps     ``u_regs.ap_addr_q[4]`` (setup)
BUS_ERROR flop D      --                  783.9 / 41.1 ps     ``hwdata[7]``
BUS_ERROR flop Q      --                  733.0 / 73.3 ps     ``hrdata[7]`` (end)
====================  ==================  ==================  ==========================================

``hreadyout`` is now the worst hclk path, at 482.6 ps against 492.5 ps
before; the clk paths are unchanged.

CI on a clean clone of e4108a6 passed every step but one. The proof of
the from-scratch placement of the 1.2 RTL, which the CI flow builds for
its placement checks, ended undecided after 1748 s:

.. code-block:: text

   diagnosis: suspect: u_regs.status_q[0]$_DFF_P_ (SDFHx1_ASAP7_75t_L) net _0129_, may have to be the complement of the golden's u_regs.status_q[0]
   diagnosis: registers without partner (no port rests on them): golden _5945_[22], golden _5945_[23]
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The synthesized 1.2 netlist proved in 51 s, and the placed one has the
same 11,537 register names and passes the register and smoke tests of
the design bench in the simulator. The cause was not found. CI now proves
the released netlist, which is the metal-only layout, and runs the two
simulations on the from-scratch placement. The from-scratch placement
of the 1.2 RTL stays unproved.

2. First whole run (R27)
========================

A clean checkout of 0e5697c ran ``make signoff SIGNOFF_JOBS=8
SIGNOFF_ARGS="--record --seed 24"``. Its DEF was byte-equal to R26's
(SHA-256 7b4d00a8). It failed on files that the metal-only layout never
needs:

.. code-block:: text

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/ame/synth.v
   ERROR gatesim      12 of 13 items passed, 1171 s
   ERROR faults       15 of 16 items passed, 125 s
           error clock_skew_port_register: the command fails without the fault: make[1]: *** [tools/checks.mk:205: clock-skew] Error 1
   SIGNOFF FAIL ame (not signed off): 26 passed; failed: gatesim, size, equiv, faults; not applicable: lock, antenna, levels, record

``make signoff`` built the layout and the views, but not the synthesized
netlist of the current RTL, which ``equiv``, ``size`` and ``gatesim``
read. The skew fault and its own check read that synthesis's SDC. They
now read the layout's copy of the base's constraints, and ``make signoff``
builds the netlist first (54798fc). Every other group and own check
passed, among them ``frozen``, ``drc`` on draw 24, ``rtl``, ``lvs`` and
``slack``; ``--only size,equiv,gatesim`` then passed on the same layout.

Draw 24 of mutants caught 29 of 30 over all modules (26 by the design's
bench) and 18 of 20 in control logic (13 by the design's bench, 65%).
Three survived: lane 3's macro B chip enable held high (20), lane 0's
read enable of macro B without the stall (104), and lane 2's read flag set
in reset (106). None changes a port. The gating bench now holds every
window macro's enable to a read of its lane's walk or a write of the
loader, outside a stall (65b918b), and each survivor is planted as a
fault that fails it. Survivor 104 repeats a waiting write into macro B in
a stall, which the stall rule of the interface specification, section 6,
forbids. The default draw, which the release bars use, caught 29 of 30
and 20 of 20 (28 and 20 by the design's bench), the same as for 1.1.

3. Whole run (R28)
==================

A clean checkout of 54798fc ran ``make signoff SIGNOFF_JOBS=8
SIGNOFF_ARGS="--record --seed 27"`` in 49 minutes on eight cores beside
other work. It rebuilt release 1.1 from 934d962, made the change, and gave
the DEF of R26 byte for byte (SHA-256 7b4d00a8). Every committed view
equalled the rebuilt one. The sign-off command passed every group, and
every own check passed (``make`` returned 0).

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 194 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  coverage     3 of 3 items passed, 997 s
           note: lines: 99.6% by the design's own bench alone, which is what binds at a release
           note: branches: 97.9% by the design's own bench alone, which is what binds at a release
   PASS  gatesim      24 of 24 items passed, 1168 s
   PASS  drc          3 of 3 items passed, 1412 s
   PASS  mutants      2 of 2 items passed, 1462 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  faults       19 of 19 items passed, 112 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ame: 30 passed; not applicable: lock, antenna, levels, record

The own checks printed, among others:

.. code-block:: text

   PASS  clk skew 23.3 ps at slow (at most 80.0 ps)
   PASS  hclk skew 20.5 ps at slow (at most 80.0 ps)
   PASS  hclk skew 10.4 ps at fast (at most 80.0 ps)
   PASS  SLVT share 26.8% of 70890 cells (at most 35%)
   register test: passes on release 1.2's routed netlist, fails on release 1.1's
   verdict: PASS, metal-only, changed M1 (19/0), M2 (20/0), V1 (21/0), ... M7 (70/0), no base layer differs
   PASS  2826 port items within 3 ps or on the safe side within 10 ps (build/eco/handoff/checks/ports_slow.txt)
   equiv: passed in 60 s

The skew of hclk rose from 4.7 to 20.5 ps at SS. The BUS_ERROR flop's
clock, behind the error response's clock gate on a rerouted leaf net,
arrives 18.7 ps after the mean of the hclk port registers (at most 100
ps), with a slew of 32.5 ps (at most 60 ps), the worst of both clocks.

Draw 27 of mutants caught 27 of 30 over all modules and 18 of 20 in
control logic (17 by the design's bench). The survivors are lane 3's bit
62 of the macro B hold register stuck at 1 (15), the source store's last
flag without the step start (26), bit 23 of the winning cost's reset
value (27), the result count without the push in a pop (99), and lane 0's
clamp flag with its last-subblock condition inverted (105). Their
analysis is in section 5.

The figures of the two releases are given in the following table.

==============================  ==================  ==================
Figure                          1.1 (R24)           1.2 (R28)
==============================  ==================  ==================
Setup, both modes, SS           +17.8 ps            +17.8 ps
Hold, both modes, FF            +7.8 ps             +7.8 ps
Worst hclk setup (stage)        492.5 ps            482.6 ps
Clock skew clk, SS / FF         23.3 / 14.4 ps      23.3 / 14.4 ps
Clock skew hclk, SS / FF        4.7 / 4.5 ps        20.5 / 10.4 ps
Static drop VDD / VSS           2.58 / 2.50%        2.58 / 2.50%
Power (workload)                103.11 mW           103.12 mW
SLVT share                      26.8%               26.8%
Synthesized cells               58,809              59,592
Placed cells                    70,890              70,890
Free spares                     720                 706
Die                             49,087 um2          49,087 um2
DRC markers, drawn windows      0                   0
LVS, routing, structure         pass                pass
Equivalence, rtl                pass                pass
Frozen                          against 1.0         against 1.1, base layers
Scan shift                      16 chains           16 chains
Corner-to-corner loop           9 edges             9 edges
Gating bench                    pass                pass, 3 more rules
Mutants, default draw           29/30, 20/20        29/30, 20/20
Mutants, whole run's draw       26/30, 18/20 (7)    27/30, 18/20 (27)
==============================  ==================  ==================

4. Release bars (R29)
=====================

``signoff run signoff/ame.toml --release -j 8`` then ran on the same
checkout and database in 24 minutes, with the default draw of mutants and
DRC windows:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 878 s
   PASS  mutants      2 of 2 items passed, 1339 s
           note: survivor 1 (all): rtl/ame_rate.sv:54: u_rate.u_gate_rate.enable stuck at 1
           note: survivor 2 (all): rtl/ame_compare.sv:140: '~stall' stuck at 1, in the logic of u_compare.u_gate_cost.enable
   PASS  drc          3 of 3 items passed, 1350 s
   PASS  faults       19 of 19 items passed, 52 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ame: 31 passed; not applicable: lock, antenna, levels

``signoff/pending`` was empty. The two survivors are those of release 1.1
(R21): the rate registers' gate held open, and the stall left out of the
cost register's gate.

5. Survivors of draw 27
=======================

After the release, each survivor of draw 27 was analysed against the
specification. Two change a port and now fail the design's bench, and the
three others cannot change a port:

- 99, the result count without the push in a pop: the illegal test now
  takes a waiting result at each cycle around the push of the next
  result, and the fault loses a result (``illegal take at the push: newer
  result lost``).
- 105, lane 0's clamp flag with its last-subblock condition inverted:
  four new 8x8 cases (``tests/cases/last_subblock.svh``) clamp in their
  last subblock alone, one a lane (``field clamp got 0 expected 1``).
- 15, bit 62 of lane 3's macro B hold register stuck at 1: the hold is
  read only at the first edge after a stall, and the one-job rule keeps
  a lane from holding job data in a stall. The gating bench now asserts
  that a macro's read data survives a stall in every lane
  (``GATING read data of window macro B of lane 3 changed over a stall``),
  with a stall phase that writes a word just before the stall. The mutant
  flow runs on a flattened design that binds no gating rule, so 15 still
  counts.
- 26, the source store's last flag without the step start: the flag's
  term matters only where a step start falls on the cycle in which the
  previous start's source wait ends, 14 cycles after it, and step starts
  are at least 36 cycles apart.
- 27, bit 23 of the winning cost's reset value held at 0: a cost is at
  most 2,095,338, which fits in 21 bits, so bits 21 to 23 are always 0.

Each caught fault is planted by a patch (``queue_pop_at_push``,
``lane_clamp_last_skipped``, ``read_hold_bit_stuck``) in ``make
check-faults`` and in the sign-off faults. With these tests, ``signoff run
signoff/ame.toml --only mutants --seed 27`` caught 27 of 30 and 20 of 20
(19 in control by the design's bench), with 15, 26 and 27 left. These
tests were added after R28 and R29 and change nothing that the layout is
built from.

6. DRC windows of the change (R30)
==================================

Sign-off's DRC runs the deck on 107 of the die's 532 windows a draw,
weighted by the signal wires in each. The changed wires of release 1.2
(the boxes that ``make gds-diff`` writes) touch 22 layout windows, some of
them over the source macro with few wires. Besides the draws of R27
(seed 24), R28 (27) and R29 (default), ``signoff run signoff/ame.toml
--only drc --seed N`` ran on the same layout for seeds 22, 23, 25, 26, 27
again (its R28 folder had been emptied by R29), and 28 to 37, each in
about 17 to 22 minutes with four threads, all with no marker. ``make
drc-union DRC_CHANGED=build/eco/gds_diff/boxes.txt`` then reads:

.. code-block:: text

   37               107      0  40715    4   308   69.4%
   undrawn layout windows: 136 of 444
   changed boxes: 873 from build/eco/gds_diff/boxes.txt touch 22 layout windows, 0 of them drawn by no run

Windows 30 and 310, both over the west end of the source macro, stayed
undrawn through the first ten draws. Window 310 was drawn by draw 32 or
33, and window 30 by draw 36 or 37. Every window that holds a changed
wire has been drawn and is clean.
The 18 draws together cover 308 of the 444 windows that hold layout
(69.4%); the other 136, listed in ``runs/r30_drc_windows.txt``, were
never drawn on release 1.2 and hold no changed wire. The option
``--changed`` was seen failing on a changed box in an undrawn window.
