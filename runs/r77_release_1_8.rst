..
   ==========================================================================
   r77_release_1_8.rst : R77 to R82, one layout for the part and the grade
   ==========================================================================

=================================================
R77 to R82: one layout for the part and the grade
=================================================

1. The plan
===========

R76 (``r76_gap_800.rst``) timed release 1.7's layout at the grade's
800 ps: 436 endpoints missed setup at SS by up to 26.1 ps, in every
lane's datapath alike, with no class that asked for a change of the RTL.
The plan was the flow's target: synthesis and every repair of the layout
against the grade's constraints (``constraints/ame_1250_func.sdc``),
release 1.7's flow, outline and pins otherwise unchanged, and the same
layout then signed off twice, at 800 ps as the grade and at 842 ps as
the part. The estimate from release 1.3's grade against release 1.2's
part was +200 um2, +2.1 points of SLVT and +0.5 mW of logic power at
842 ps against R72.

2. R77: the attempts
====================

Each attempt ran ``make gds THREADS=4`` in the work tree from synthesis
on. The stage figures are the flow's own (slow corner for setup, fast
for hold, in ps at 800 ps; cells and area with the flow's buffers).

Attempt 1: the 800 ps constraints alone
---------------------------------------

Synthesis at 800 ps with the script of release 1.7 gave 58,499 cells
and, by its own estimate of the layout, missed the clock by 12 ps. It
then stopped at the script's threshold check:

.. code-block:: text

   SLVT cells: 22057 of 58490 (37.7%)
   ERROR: SLVT share 37.7% is over 35%

The synthesis tool weighs a cell's leakier twin by a price (0.04 by
default). Two probes of the same RTL and constraints, outside the
repository, priced it higher:

=====================  ======  =========================  =====  ===============
Price on leakage       Cells   Area with macros (tool)    SLVT   Estimate at 800
=====================  ======  =========================  =====  ===============
0.04 (default)         58,499  20,144.2                   37.7%  -12 ps
0.10                   54,701  19,843.8                   23.4%  -12 ps
0.20                   57,388  20,053.6                   12.5%  -8 ps
=====================  ======  =========================  =====  ===============

At 0.10 the netlist has fewer cells, less area and the same estimate of
the clock, and the layout's repair places SLVT where the paths need it;
at 0.20 it grows again. The tool layer takes 0.10 (``tools/synth.tcl``).
The estimate's worst path in all three is a port path,
``u_rst_sync.stage2`` to ``res_valid``, whose block share falls from 422
to 380 ps at 800 ps; the layout's port buffers close it.

With 0.10, the outline rule of the specification, section 9, sized the
box from the netlist as in release 1.7: 268.11 x 178.74 um at 53.75%,
0.6% larger than release 1.7's. The layout reached GDS:

============  ========  ======  ======  ========  ======
Stage         Setup     Hold    Cells   Area um2  SLVT
============  ========  ======  ======  ========  ======
placement     --        --      65,185  9,494.7   39.9%
clock tree    -55.4     +5.5    61,904  9,597.1   32.0%
global route  +9.2      +9.1    62,470  9,625.2   32.0%
route         +9.6      +6.9    62,470  9,625.2   32.0%
spares        +9.6      +6.9    63,150  9,711.6   31.7%
============  ========  ======  ======  ========  ======

Its timing at 842 ps and its power were not measured: release 1.8
keeps release 1.7's outline and pins, so attempt 2 repeated it there.

Attempt 2: release 1.7's outline
--------------------------------

The box that the netlist asks for differs from release 1.7's by 0.6%,
under the 2% at which the outline is sized again, so release 1.7's
outline is kept by its height (``ame(outline_height)`` 178.20 in
``flow/settings.tcl``), and with it the pins' places and the abstract.
The netlist starts there at 54.12% of the L (specification: 54%).

============  ========  ======  ======  ========  ======
Stage         Setup     Hold    Cells   Area um2  SLVT
============  ========  ======  ======  ========  ======
placement     --        --      64,992  9,459.4   39.5%
clock tree    -49.8     +6.1    61,595  9,616.2   32.0%
global route  +8.8      +8.3    63,335  9,710.2   32.0%
route         +5.4      +6.3    63,335  9,710.2   32.0%
spares        +5.3      +6.3    64,015  9,796.5   31.7%
============  ========  ======  ======  ========  ======

Global routing ended without overflow and the router without
violations. The synthesized netlist took 8,148.3 um2 in 54,692 cells
(release 1.7: 7,976.1 um2 in 52,736, by ``make area-table``).

Sign-off's slack and power groups then ran on attempt 2 in the work tree,
once in each configuration:

.. code-block:: text

   signoff run signoff/ame.toml --only slack,power -j 4 --out build/signoff/a2_842
   PASS  slack        36 of 36 items passed, 328 s
   PASS  power        4 of 4 items passed, 492 s
   figures: power_mw=97.077 period_ns=0.842 setup_slack_ns=0.052007 hold_slack_ns=0.005614

   signoff run signoff/ame_1250.toml --only slack,power -j 4 --out build/signoff/a2_800
   PASS  slack        36 of 36 items passed, 333 s
   PASS  power        4 of 4 items passed, 543 s
   figures: power_mw=98.42 period_ns=0.8 setup_slack_ns=0.010007 hold_slack_ns=0.005614

The figures before (R72, R76) and after (attempt 2):

==============================  ==================  ==================  =============
Figure                          Release 1.7 (R72)   Attempt 2           Target
==============================  ==================  ==================  =============
Setup at 800 ps, SS             -26.1 ps (R76)      +10.0 ps            at least 0
Setup at 842 ps, SS             +15.9 ps            +52.0 ps            at least 0
Hold, FF                        +10.1 ps            +5.6 ps             at least 0
Routed standard-cell area       9,573.1 um2         9,796.5 um2         10,470
SLVT share                      31.5%               31.7%               35%
Logic power at 842 ps           23.42 mW            23.73 mW            26.80
Total power at 842 ps           96.74 mW            97.08 mW            99.15
Total power at 800 ps           --                  98.42 mW            105.8
Starting utilization            53.65%              54.12%              54%
==============================  ==================  ==================  =============

Against the estimate of R76: the area grew 223 um2 (estimated 200), the
SLVT share 0.2 points (2.1), the logic power 0.31 mW (0.5). The repair
spent SLVT on the vector derivation and filters, and the threshold
recovery brought the share back to its 32% after each repair, as in
R72. The classes of the endpoints within 100 ps, from
``scripts/endpoint_slacks.tcl`` with sign-off's parasitics of each run:

==================  ==========  ==========
Path class          800 ps      842 ps
==================  ==========  ==========
vector derivation   +9.6        +51.6
transform           +16.5       +58.5
counters            +17.7       +59.7
vertical filter     +23.9       +65.9
rate                +24.0       +66.0
horizontal filter   +24.7       +66.7
compare and loop    +38.3       +80.3
ports               +39.4       +81.4
macro read          +43.3       +85.3
clock gate enables  +43.6       +85.6
==================  ==========  ==========

Hold at FF is least into the window macros (+5.7 ps by the same table;
scan chain hops +7.5, ports +9.3, between registers +11.6). Release 1.7
had +10.1 ps, on a scan chain hop. Hold repair works to the flow's own
margins of 5 ps after the tree and the routes, and sign-off's hold lies
within a few ps of them; no step aims at more.

Attempt 2 met every figure of both configurations that these groups
give, so no further attempt was made.

3. R78: the part's first whole run
==================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS="--record --seed 180"
SIGNOFF_OUT=build/signoff/r78`` ran on a clean clone of 1b4de3b, which
holds attempt 2's flow and the views written from it. The clone built
release 1.2 and the layout from scratch; its final DEF equals the work
tree's (SHA-256 64ff0956).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 340 s
   PASS  power        4 of 4 items passed, 1607 s
   PASS  ir           2 of 2 items passed, 1869 s
   PASS  drc          3 of 3 items passed, 2096 s
   PASS  mutants      2 of 2 items passed, 2160 s
           note: survivor 4 (all): rtl/ame_window_read.sv:47: '~stall' stuck at 1, in the logic of
           g_lane[0].u_lane.u_read.write_pin_a
           note: survivor 23 (all): rtl/ame_src_store.sv:119: u_src_store.active_last_q inverted in
           'if (waiting_q & (wait_q == '0) & ~step_start) begin', in the logic of u_src_store.active_last_q
   PASS  faults       52 of 52 items passed, 81 s
   figures: ... cell_area_um2=9796.5 ... power_mw=97.077 period_ns=0.842 setup_slack_ns=0.052007
   hold_slack_ns=0.005614 ...
   SIGNOFF PASS ame: 31 passed; not applicable: antenna, levels, record

Every own check of ``make signoff`` passed (clock skew 29.5 ps at SS and
18.8 at FF on ``clk``, 7.3 and 5.7 on ``hclk``; SLVT 31.7%; 640 spares in
40 clusters, farthest register 29.4 um; the hand-off views within 5 ps of
sign-off in every session; the power table's 23.727 mW of logic and the
area table's 9,796.5 um2 equal to sign-off's). Drop was 1.93% on VDD and
2.23% on VSS.

Draw 180 caught 28 of 30 mutants over all modules (27 by the design
bench alone) and 20 of 20 in control logic. Its two survivors were
answered before the release sources:

- Survivor 4 writes lane 0's window macro A in a stall. The window is a
  single buffer that reopens only after a job's last read, so a write
  never waits while the macro re-reads (at least three cycles lie
  between the last read and the first write enable in every lane), and
  the macro stays disabled: no result can change. The write pin itself
  is high in 124 stalled cycles of the gating bench's ``stalls`` run. A
  new rule of the gating bench holds every window macro's write pin low
  in a stall, enabled or not, as the specification, section 4, gives it;
  it reads the macro pins, so it binds in sign-off's flattened mutation
  design too. The ``stalls`` run now requires a write held over a stall
  at every window macro (8 at macros A and 8 at macros B) and stops the
  mutant; it is planted as ``macro_a_write_in_stall``. Draw 180 run
  again with the new bench caught it: 29 of 30, the rest proved
  equivalent or set aside, and 20 of 20.
- Survivor 23 toggles the source store's last-step flag in every cycle
  in which it is not loaded. The flag is read only at the edge that ends
  a step's source reads, after 9 x (n - 1) + 3 toggles, where n, the
  step's count of source read positions ((2 << wcode) x (2 << hcode)),
  is even for every CU size; the count is even and the source store
  opens on the same edges. A sweep of
  all nine CU sizes with three steps each and 3,709 forced stall cycles
  gave the same step starts, source-open edges and results as the
  design. It is kept as the record ``tests/faults/source_last_flag_toggles.patch``,
  not planted, since no check can stop an equivalent change.

4. R79: the grade's first whole run
===================================

``make signoff GRADE=1250 SIGNOFF_JOBS=8 SIGNOFF_ARGS="--record --seed
181" SIGNOFF_OUT=build/signoff/r79`` on a clean clone of 1b4de3b stopped
while the flow wrote ``final.odb``: the machine's disk had filled with
the DRC draws of section 7 and the runs' own folders. No sign-off group
ran. The disk was cleared and the grade's whole run was made again on the
release sources (R81).

5. R80 and R81: the whole runs of the release sources
======================================================

Both ran on clean clones of commit 9e889cd, the release sources (1b4de3b
with the gating bench's new rule and its planted fault), each with
nothing built beforehand and six jobs, side by side:

.. code-block:: text

   make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS="--record --seed 182" SIGNOFF_OUT=build/signoff/r80
   SIGNOFF PASS ame: 31 passed; not applicable: antenna, levels, record

   make signoff GRADE=1250 SIGNOFF_JOBS=6 SIGNOFF_ARGS="--record --seed 183" SIGNOFF_OUT=build/signoff/r81
   SIGNOFF PASS ame_1250: 31 passed; not applicable: antenna, levels, record

Every own check of ``make signoff`` passed in both runs: reset, loop,
gating bench, scan shift, equivalence of the routed netlist, clock skew
and its planted fault, floorplan, spares, SLVT share, the hand-off
checks with each configuration's constraints (six sessions each within
5 ps of sign-off) and their planted faults, the power and area tables
(23.727 mW of logic at 842 ps and 23.589 mW at 800 ps; 9,796.5 um2,
equal to sign-off's) with their planted faults, and the register test
on the routed netlist against release 1.1's. Sign-off's ``faults`` group
stopped all 53 planted faults of the part's configuration, with the new
``macro_a_write_in_stall``, and the 5 of the grade's.

Both built the same final DEF (SHA-256 64ff0956) as R78 and the work
tree. Their figures are given in the following table.

=============================  =====================  =====================
Figure                         R80, part (842 ps)     R81, grade (800 ps)
=============================  =====================  =====================
Setup, both modes, SS/TT/FF    +52.0 ps               +10.0 ps
Hold, FF                       +5.6 ps                +5.6 ps
Power on the workload          97.08 mW               98.42 mW
Logic power                    23.73 mW               23.59 mW
Macro power                    73.35 mW               74.83 mW
Static drop VDD / VSS          1.93 / 2.23%           1.97 / 2.28%
Clock skew clk, SS / FF        29.5 / 18.8 ps         29.5 / 18.8 ps
Clock skew hclk, SS / FF       7.3 / 5.7 ps           7.3 / 5.7 ps
Routed standard-cell area      9,796.5 um2            9,796.5 um2
SLVT share                     31.7%                  31.7%
Die                            47,632.9 um2           47,632.9 um2
Step, loop                     166 cycles, 9          166 cycles, 9
Spares                         640 in 40 clusters     640 in 40 clusters
Mutants, all / control         29/30, 18/20 (182)     30/30, 19/20 (183)
By the design bench alone      27/30, 17/20           29/30, 14/20
=============================  =====================  =====================

The logic power is the part's goal ``logic_power_mw``; at 800 ps it is
power less macro power, given for comparison. The macros' power grows
with the clock while their assumed 5 and 3 mW do not.

6. The survivors of draws 182 and 183
=====================================

Each survivor was written as a patch outside the repository and run
through the project's own checks; none was planted, since the release
sources were already under sign-off.

=========  ========================================================  ==============================================
Survivor   Change                                                    Answer
=========  ========================================================  ==============================================
182/100    lane 1's walk gate opens in a stall                       stopped by ``make gating-check``, run
                                                                     ``stalls``: "g_lane[1].u_lane.u_gate_walk
                                                                     (subblock walk) opened in a stall", and two
                                                                     results against the model
182/107    lane 3's upper column store slot 0 opens in a stall       stopped by ``make gating-check``, run
                                                                     ``stalls``: "... g_high[0].u_gate_slot
                                                                     (column store slot, columns 2 and 3) opened
                                                                     in a stall"
182/29     the register port's hold count bit 0 stuck at 1           argued: changes ``hreadyout`` only in cycles
                                                                     inside the fabric reset
183/92     the register port's hold count bit 1 inverted             argued: as 29
=========  ========================================================  ==============================================

Survivors 100 and 107 open their gates only in a stall. Without the
gating bench's forced stalls a stall never meets a lane that holds job
data (specification, section 5), so the gates' load terms are low and
the mutants change no port; with them, the bench's gate rules stop both,
and lane 1's walk also skips a subblock and gives two results that
differ from the model. Those forced stalls and the group rules are bound
to RTL units, which sign-off's flattened mutation design does not keep:
this is the open ``gating-flat`` row of ``signoff/pending``.

Survivors 29 and 92 change the hold counter of a transfer placed while
``hresetn`` is low. From a cleared count, 29 holds one cycle where the
design holds three, and 92 holds three as the design does; 92 differs
only after a second fabric reset that follows a two-cycle hold. A
transfer placed by the interface's rules (the interface specification,
section 8.2: masters drive IDLE while ``hresetn`` is low) meets at most
one wait state with either mutant and with the design. Every cycle that
they change has the fabric domain in reset, where the interface
specification gives ``hreadyout`` high and the bus ignored; there the
mutants give the specified value and the design gives the weakness that
the README lists. A test that stopped them would hold the design to
behaviour outside the protocol, so none was added; the arguments rest on
directed simulations of the RTL outside the repository, and the
metastability of the reset synchronizer's first stage was reasoned, not
simulated.

7. R82 and R83: the release bars
================================

On the same clones, after R80 and R81:

.. code-block:: text

   signoff run signoff/ame.toml --release -j 6 --out build/signoff/r82
   PASS  mutants      2 of 2 items passed, 2046 s
           note: survivor 1 (all): rtl/ame_compare.sv:140: '~stall' stuck at 1, in the logic of u_compare.u_gate_cost.enable
           note: survivor 108 (control): rtl/ame_lane.sv:183: 'subblock_start | (|pulse)' stuck at 1 in
           '(subblock_start | (|pulse)) & ~stall', in the logic of g_lane[3].u_lane.u_gate_pulse.enable
   PASS  faults       53 of 53 items passed, 54 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ame: 32 passed; not applicable: antenna, levels

   signoff run signoff/ame_1250.toml --release -j 6 --out build/signoff/r83
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ame_1250: 32 passed; not applicable: antenna, levels

The default draw caught 29 of 30 and 19 of 20 in both configurations.
Its survivors are release 1.7's (R73): the compare unit's cost gate held
open out of a stall, argued equivalent in R21 and R62, and lane 3's
pulse gate held open, which is the change of the planted
``pulse_shift_idle`` and is stopped by ``make gating-check`` where its
rule binds (the ``gating-flat`` row of ``signoff/pending``). The
``record`` group compared every recorded figure of R80 and R81 with the
release runs' and found them equal.

8. R84: DRC windows
===================

Each sign-off draw runs the deck on 98 of the die's 486 windows, of
which 406 hold layout. Beside the draws of R78, R80, R81 and the release
bars, 18 draws of ``signoff run signoff/ame.toml --only drc --seed N -j
3`` ran on the same GDS (seeds 301 to 321; the others stopped on the full
disk of section 4 or were left when the union passed 70%). Every draw
was clean. ``make drc-union`` gives the union in
``runs/r84_drc_windows.txt``:

.. code-block:: text

   d180              98      0  41149   95    95   23.4%
   d182              98      0  42525   48   143   35.2%
   d183              98      0  42501   30   173   42.6%
   default           98      0  42253   20   193   47.5%
   ...
   d319              98      0  41329    4   287   70.7%
   d320              98      0  42289    1   288   70.9%
   d321              98      0  40253    1   289   71.2%
   undrawn layout windows: 117 of 406

The 117 windows never drawn are listed there. The GDS written by each
clone differs from the work tree's only in the stream's dates; the DEF
of every run is the same (SHA-256 64ff0956).
