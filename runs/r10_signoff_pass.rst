..
   ==========================================================================
   r10_signoff_pass.rst : whole sign-off run on the 5.4 um grid
   ==========================================================================

==================================
R10 Whole sign-off run, passed
==================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran on commit
a1f7fc1, with the grid and scan enable changes of R09, the loop probe and
the planted-fault checks. The stages were already built from the same
committed files, so make redid none of them. The sign-off command ran
every check in 19 minutes on 8 jobs and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 192 s
   PASS  power        4 of 4 items passed, 856 s
   PASS  ir           2 of 2 items passed, 953 s
   PASS  mutants      2 of 2 items passed, 1107 s
   PASS  drc          3 of 3 items passed, 1109 s
         note: the deck ran on 107 of the die's 532 windows; --seed draws others
         note: 43526 markers lie in 13 rules that stock blocks break too, and are not judged
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_step_cycles=166 bench_lanes=4 synth_cells=58809 die_area_um2=49087
            core_area_um2=47152 cell_area_um2=10484 power_mw=103.11 period_ns=0.842
            setup_slack_ns=0.017806 hold_slack_ns=0.007776 step_cycles_at_four_lanes=166
   SIGNOFF PASS ame: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static drop was 18.0 mV (2.58%) on VDD and 20.4 mV (2.92%) on VSS,
fed from 100 bump points a rail. The project's own checks then passed on
the routed netlist and database, as the following table gives.

================  ==========================================================
Check             Result
================  ==========================================================
``xcheck``        no unknown control output after reset, RTL and netlist
``loop-check``    9 clk edges on every step transition in every lane
``scan-sim``      all 16 chains shift on the routed netlist
``equiv``         routed netlist proved equal to the RTL in 49 s
``clock-skew``    clk 23.3, 16.7 and 14.4 ps at SS, TT and FF; hclk 4.7 ps
``skew-fault``    the skew check fails on a register clocked from the port
================  ==========================================================

The floorplan and SLVT checks were not part of the target in this run and
were run on the same final DEF after it. The SLVT share was 27.1% of
70,125 cells. The floorplan check first failed twice there: it counted
the fill cells into the placed utilization (91.5%), and its chain tracer
stopped at a clock inverter (CKINVDCx20) that repair had put into chain 4
after 177 flops. With fill left out and clock inverters taken as
repeaters it passed all 32 checks (placed utilization 59.1% of the L, 16
chains of 758 and 166 flops), as it still does on the placed DEF. Both
checks are now part of ``make signoff``.

The mutants check passed with two survivors, the same two that R04 lists
as weaknesses: the rate register group's clock gate held open, and the
stall ignored at the cost register. Neither changes a port. DRC judged a
sample of windows, as the command does on every run. The ``record`` item
wrote the figures in this run and so compared nothing; the next run is
held to them. The ``faults`` item has no entry, since the project's own
checks are held to their planted faults by ``make check-faults`` in CI
and ``make skew-fault`` in this target.
