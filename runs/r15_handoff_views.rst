..
   ==========================================================================
   r15_handoff_views.rst : hand-off views, their checks and planted faults
   ==========================================================================

===================================
R15 Hand-off views and their checks
===================================

``make handoff``, ``make views``, ``make handoff-check`` and
``make handoff-faults`` ran on commit f5272d1, with the hand-off rules of
``flow/handoff.mk`` and the checks in ``scripts/handoff_*`` that this
record adds. The routed database is the one that R10 signed off and R11
rebuilt (``final.def`` with SHA-256 f4ba2f30). Every stage's input digest
was unchanged, so make redid no layout stage. The views took 22 s, and a
second build into another folder gave every file byte-equal, the GDS and
SPEF included.

1. Views
========

The views that the hand-off rule wrote before this run differed from what
the encoder core needs in five ways. The following table gives each one
before and after.

======================  ==================================================  ==================================================
View                    Before                                              After
======================  ==================================================  ==================================================
Liberty, scan ports     no arc, since the model SDC kept the functional     setup and hold on every ``scan_in``, clock to
                        false paths                                         output on every ``scan_out``
Liberty, resets         a setup arc of -170 ps at SS from the 842 ps        no arc, since both resets end in the block's own
                        bound on the wire                                   synchronizers
Liberty, SDC, LEF       a first line naming the program and its version     a line naming the make rule
GDS                     the time of writing in every structure              no time stamp, layout equal to ``final.gds``
Scan chains             first and last flop of each chain at stitching      ports, clock, length, every flop in shift order
                                                                            and its polarity, traced on the routed database
======================  ==================================================  ==================================================

The model SDC is now the functional SDC without drivers and port budgets,
and its session propagates the clocks itself. The budgets had done that,
and without it the views came out with ideal clocks (``scan_en`` setup of
1068 ps in place of 912 ps at SS). ``make views`` copied the abstract, the
three timing views, both SDC files and the chain description into
``views/``, 10.6 MB in all. A scratch configuration with five
``[[rebuilt]]`` entries held them to the build:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   FAIL  rebuilt      6 of 7 items passed, 2 s
         fail views/ame_slow.lib: 1 entries differ from build/ame/handoff/ame_slow.lib:
         ame/clk/timing/rise_constraint/values (98.34 against 95.34)

The second run had one value of the committed slow view changed by hand,
which ``make views`` then restored.

2. Checks
=========

``make handoff-check`` passed in 4 min 30 s. The abstract check read the
routed DEF and the abstract together and passed all five items:

.. code-block:: text

   PASS  DEF outline              6 corners, box 271.35 x 180.9, notch from (162.432, 99.36)
   PASS  size                     LEF 271.35 x 180.9 BLOCK, DEF 271.35 x 180.9
   PASS  pins                     738 pins equal, shapes by layer: M9 25 M4 508 M5 228
   PASS  obstructions over the L  both arms blocked on M1 M2 M3 M4 M5 M6 M7 M8 M9
   PASS  notch free               no obstruction in (162.432 99.36 271.35 180.9)

The timing check measures every port on the routed block with the same
corner's SPEF and on the corner's view read back by the timer, both with
each input launched at 0 ps from each clock in turn and 3 fF on the
outputs. The largest difference of each kind is given in the following
table in ps, over 1,010 setup and 1,010 hold items, 396 clock-to-output
items of each edge and four clock-tree arcs.

======  =====  =====  ==============  =============  ==========
Corner  Setup  Hold   Clock to out,   Clock to out,  Clock tree
                      late            early
======  =====  =====  ==============  =============  ==========
SS      0.05   6.07   0.67            0.40           0.00
TT      0.04   3.38   0.65            0.27           0.00
FF      0.04   3.09   0.56            0.26           0.00
======  =====  =====  ==============  =============  ==========

Every hold difference above 1 ps is at ``src_valid``, where the view asks 2.5 to 6.1
ps more than any flat path from the port, on the safe side. The same value
came back with ideal or 5 ps input slews and with ``scan_en`` held either
way, and it was not traced further. The view's clock-to-output arcs leave
out the block's derate and its setup and hold values keep it, so the view
was read with the SDC's 5% derate, as the level above reads it. Without
the derate its clock-to-output figures came out 26 ps short at SS. The
resets have no arc in the views, as intended.

The hand-off netlist equalled the netlist that OpenROAD writes from the
routed DEF in 70,134 instances and 268,707 pin connections, and the
equivalence proof against the RTL passed in 51 s. Timed with the kit's
Liberty, each corner's SPEF and each mode's SDC, it gave the following
worst slack in ps, against sign-off's figures of R10, which it must meet
within 5 ps.
No loaded net was left without parasitics.

======  ======  ======  ========  =====  ========
Corner  Mode    Setup   Sign-off  Hold   Sign-off
======  ======  ======  ========  =====  ========
SS      func    13.68   17.81     25.14  23.73
SS      shift   604.02  607.51    24.33  23.73
TT      func    147.02  145.17    15.24  14.26
TT      shift   672.38  674.91    15.24  14.26
FF      func    200.68  198.00    8.63   7.78
FF      shift   708.59  710.46    8.63   7.78
======  ======  ======  ========  =====  ========

The flow's own report gives +13.6 ps of setup at SS on the same SPEF.
Sign-off extracts afresh, with its own via resistances and the SDC's
driver at the clock pin, which gives 4.1 ps more at SS.

Both SDC files passed all five items against the hand-off netlist. Neither
sources a file or names a path of this machine, every name matched, and
the endpoints that ``check_setup`` leaves unconstrained are reached from
free ports alone. These are the first stages of the three reset
synchronizers in both modes and, in functional mode, the first flop of
each of the 16 chains, whose scan inputs are false there.

3. Planted faults
=================

``make handoff-faults`` planted one bad input for each check and passed in
38 s, since each check failed on its fault, as the following table gives.

============  ===============================================  ==================================================
Check         Planted fault                                    Failure
============  ===============================================  ==================================================
abstract      M1 obstruction over the whole box, ``clk``       ``FAIL notch free``, ``FAIL pins`` (clk differs)
              moved up by one M4 track (48 nm)
timing view   first setup arc of the SS view turned to hold    4 of 2,822 items differ at ``hready``
netlist       second inverter's input moved to the first's     ``_2316_`` differs at A
              net
SDC           a ``source`` line, ``jobs_valid`` for            ``FAIL no source``, ``no machine path``,
              ``job_valid``, ``res_valid``'s output budget     ``names match``, ``constrained``
              dropped
============  ===============================================  ==================================================

The proof was also run by hand on the planted netlist. It gave no answer
after 8 minutes (exit 2), which fails the check, and is left out of the
target for its time.

4. Not run
==========

The whole sign-off was not run again, since the layout did not change.
The hand-off checks need the routed database, so they stay out of CI as
the skew fault does. The hand-off GDS was compared with ``final.gds``
cell by cell, not read by the rule decks. The clock insertion delays in
the views are counted from an ideal edge at the pin, and the level above
must time its own driver.
