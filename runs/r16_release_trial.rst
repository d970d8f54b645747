..
   ==========================================================================
   r16_release_trial.rst : first try of the release bars
   ==========================================================================

===========================
R16 Release bars, first try
===========================

The release bars were applied once to the layout of R10 with the feed
points of R13 and the own checks' faults of commit 2003fc1 (work tree at
2003fc1; the hand-off scripts then being written were not read by the
run):

.. code-block:: text

   signoff run signoff/ame.toml --release -j 4

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 532 s
   PASS  crossings    8 of 8 items passed, 563 s
   PASS  power        4 of 4 items passed, 669 s
   PASS  slack        36 of 36 items passed, 727 s
   PASS  rtl          7 of 7 items passed, 881 s
   PASS  ir           2 of 2 items passed, 1024 s
   PASS  gatesim      24 of 24 items passed, 1416 s
   PASS  mutants      2 of 2 items passed, 1943 s
           note: survivor 1 (all): rtl/ame_rate.sv:54: u_rate.u_gate_rate.enable stuck at 1
           note: survivor 2 (all): rtl/ame_compare.sv:140: '~stall' stuck at 1, in the logic of u_compare.u_gate_cost.enable
   PASS  drc          3 of 3 items passed, 1948 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 36 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ame: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lines of the other groups (design, size, structure, grid, placement,
lvs, electrical, parasitics, corners, bench, routing, coverage, macros,
exceptions, clocks, constrained, sdc) were PASS as well. The bars found
nothing open, so no row went to ``signoff/pending``. The figures equal
R10's except the drop: VDD 2.58% and VSS 2.50% (R13's feed points). The
release bars use the default draw of mutants and DRC windows, which R10
already judged, and the ``rebuilt`` check had no view to compare yet.
The two survivors are the subject of R14. The run took 33 minutes on four
cores beside two other jobs. It is a trial and not the release: that is
R18, on a clean checkout of the release's sources.
