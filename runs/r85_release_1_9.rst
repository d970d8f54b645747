..
   ==========================================================================
   r85_release_1_9.rst : R85 to R93, the crossing repair of release 1.9
   ==========================================================================

==============================================
R85 to R93: the crossing repair of release 1.9
==============================================

1. R85: the compute reset run on release 1.8's RTL
===================================================

The locked design testbench's ``rst_compute`` run now writes CTRL inside
a compute reset of 120 to 240 ns, in both directions, and sweeps 128
compute resets over the 16 ns after an illegal result, with no excuse for
an event lost at a compute reset. On release 1.8's RTL (commit 9e889cd)
it failed at both periods (seed 3, the simulator's own run of the bench):

.. code-block:: text

   ERROR at 2233.405 ns: rst_compute: job taken 5 cycles after the compute reset, with CTRL.ENABLE written 0 during it
   ERROR at 6380.031 ns: rst_compute ILLEGAL_SEEN with a compute reset 1.00 ns after the illegal result was taken:
         register 0x008 read 0x00000040, expected 0x00000140 under mask 0x00000100
   BENCH FAIL: 11 errors in test rst_compute

At 842 ps and at 800 ps alike, both trials with CTRL written 0 in the
reset took a job five cycles after it, and 9 of the 128 resets lost
ILLEGAL_SEEN. The causes:

- The fabric's request stayed pending through the compute reset, and its
  holding register still held the CTRL value loaded when that request
  started, before the write. The compute reset cleared only the
  acknowledge and the request synchronizer, so as the domain left reset
  the request was seen at once and the old value was taken.
- The event flags were cleared at the take. A compute reset one or two
  ``clk`` edges later cleared the acknowledge, which then lasted 0.8 to
  1.7 ns, less than an ``hclk`` period, and the fabric's synchronizer
  could miss it. The fabric never captured that snapshot, and the next
  take carried flags that were already 0.

2. The repair
=============

The fabric now holds its request low while it sees the compute domain in
reset (the compute reset synchronized to ``hclk``, which STATUS.CLK_RESET
already used), so the handshake is cleared at both ends and the first
one after the reset loads the current CTRL. Waiting events move into the
snapshot as a set at a take with no set in flight, and the set stays in
flight until the compute end sees the request fall while its acknowledge
is high, which happens only after the fabric has captured it. A take in
flight sends the same set again. So that a set captured just before a
compute reset is not counted again, each set carries a one-bit tag that
changes with each released set, and the fabric counts only a set whose
tag differs from the last one it captured. The change adds four flops
(9,894 in all). The derivative's register block is the same file.

Three deliberate faults, each written back from the repair, were run on
the locked bench's ``rst_compute`` (seed 7, 842 ps):

=================================  ==================================================  =========================
Fault                              First line                                          Design bench
=================================  ==================================================  =========================
request kept in a compute reset    job taken 5 cycles after the compute reset, with    fails, 2 errors
                                   CTRL.ENABLE written 0 during it
events cleared at the take         ILLEGAL_SEEN with a compute reset 0.00 ns after     fails, 18 errors
                                   the illegal result was taken
every captured set counted         --                                                  passes
=================================  ==================================================  =========================

The design bench reads a sticky bit once after each reset, so it cannot
see an event reported twice. The crossing's own bench
(``tests/crossing/ame_crossing_tb.sv``, ``make crossing-check``) drives
the register block alone from its ports, with random phases of the two
clocks, and counts every report: 322 compute resets with CTRL written
before and inside them, 644 compute resets from 0.95 to 40.5 ns after a
result (106 before the take, 77 between the take and the capture, 42
between the capture and the end of the handshake, 419 after it, by a
probe that was not kept), 16 fabric resets and 394 counter reads, at 842
and 800 ps. It passes, and the three faults are planted
(``request_kept_in_compute_reset``, ``events_cleared_at_take``,
``event_set_counted_twice``) and stopped by it in ``make check-faults``.
The largest delays it saw are 18.9 ns from a CTRL write to the compute
copy, 8.7 ns from the end of a compute reset to the copy, and 22.0 ns
from a result to its sticky bit away from a reset.

All twelve runs of the design bench passed on the repaired RTL at 842
and 800 ps with four lanes, and at 842 ps with the derivative's RTL at
two lanes. The gating bench's request and event group rules took the new
enable terms, and the two planted faults on the file were written
against its new lines.

3. R86: the layouts in the work tree
====================================

The part and the grade were laid out from synthesis on with ``make gds
THREADS=4`` and release 1.8's flow, settings and outline. The stage
figures are the flow's own, at 800 ps:

============  ========  ======  ======  ========  ======
Stage         Setup     Hold    Cells   Area um2  SLVT
============  ========  ======  ======  ========  ======
placement     +26.0     +0.8    64,795  9,484.6   42.1%
clock tree    -59.7     +6.6    61,242  9,597.3   32.0%
global route  +9.2      +7.6    62,985  9,708.0   32.0%
route         +13.0     +8.1    62,985  9,708.0   32.0%
spares        +13.0     +8.1    63,665  9,794.3   31.7%
============  ========  ======  ======  ========  ======

Global routing ended without overflow and the router without violations
beyond the 282 notch markers that its own check counts at the L's inner
edges (``tools/README.rst``). The abstract is byte-equal to release
1.8's. Sign-off's slack and power groups, run in the work tree:

.. code-block:: text

   signoff run signoff/ame.toml --only slack,power -j 4 --out build/signoff/a1_842
   PASS  slack        36 of 36 items passed, 456 s
   PASS  power        4 of 4 items passed, 748 s
   figures: power_mw=97.129 period_ns=0.842 setup_slack_ns=0.058853 hold_slack_ns=0.007212

   signoff run signoff/ame_1250.toml --only slack,power -j 4 --out build/signoff/a1_800
   PASS  slack        36 of 36 items passed, 457 s
   figures: power_mw=98.493 period_ns=0.8 setup_slack_ns=0.016853 hold_slack_ns=0.007212

The derivative was laid out in a checkout of its new commit with release
1.5's flow. The first layout moved 447 pin shapes of the abstract, since
that flow placed the pins from the netlist; it was not timed. The
derivative now copies every signal pin from release 1.5's abstract
(``flow/release_1.5_pins.lef`` in its commit), and its second layout
gave, at 842 ps:

============  ========  ======  ======  ========  ======
Stage         Setup     Hold    Cells   Area um2  SLVT
============  ========  ======  ======  ========  ======
placement     +33.7     +3.9    42,573  6,212.2   32.3%
clock tree    +17.7     +9.2    42,265  6,407.2   33.8%
global route  +9.4      +10.0   43,286  6,491.2   32.9%
route         +17.3     +7.4    43,286  6,491.2   32.9%
spares        +17.3     +7.4    43,762  6,551.6   32.6%
============  ========  ======  ======  ========  ======

.. code-block:: text

   signoff run signoff/ame_2lane.toml --only slack,power,frozen -j 3 --out build/signoff/a2_2l
   PASS  frozen       3 of 3 items passed, 101 s
   figures: power_mw=54.802 period_ns=0.842 setup_slack_ns=0.022883 hold_slack_ns=0.005025

The frozen check compares ports, pins and outline with release 1.5's
layout, built again by ``make release-1.5`` (final DEF SHA-256 94adc254,
R57's). Its abstract is byte-equal to release 1.5's.

4. R87 to R89: the whole runs
=============================

Each ran on a clean clone with nothing built beforehand: R87 and R88 of
commit ef1500c, side by side with six jobs each, and R89 of a0203b2,
which differs from ef1500c only in ``doc/``, with four jobs.

.. code-block:: text

   make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS="--record --seed 187" SIGNOFF_OUT=build/signoff/r87
   FAIL  faults       52 of 53 items passed, 94 s
           fail request_sync_unreset: the command exited with 0 and did not print "u_regs.u_gate_ack
           (acknowledge) opened within two edges of the compute reset's end"
   SIGNOFF FAIL ame (not signed off): 29 passed; failed: faults; not applicable: lock, antenna, levels, record

   make signoff GRADE=1250 SIGNOFF_JOBS=6 SIGNOFF_ARGS="--record --seed 188" SIGNOFF_OUT=build/signoff/r88
   SIGNOFF PASS ame_1250: 30 passed; not applicable: lock, antenna, levels, record

   make LEVEL=ame_2lane signoff SIGNOFF_JOBS=4 SIGNOFF_ARGS="--record --seed 189" SIGNOFF_OUT=build/signoff/r89
   PASS  frozen       3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 3116 s
   PASS  faults       37 of 37 items passed, 552 s
   SIGNOFF PASS ame_2lane: 31 passed; not applicable: antenna, levels, record

R87 failed on one planted fault. ``request_sync_unreset`` lets the first
flop of the compute side's request synchronizer run through the compute
reset, so that a request left high through the reset reached the
acknowledge one edge early. With the repair the fabric drops its request
within three ``hclk`` cycles of the reset's start, so the flop is 0 again
long before the reset ends, and the fault shows nothing. The fault now
also keeps the fabric's request through the reset, and the gating bench
stops the pair as before ("u_regs.u_gate_ack (acknowledge) opened within
two edges of the compute reset's end"), commit 631b47e. The grade's
configuration does not plant it. Every other group of R87 passed.

The lock was not applicable in the clones, which had no locked copy
beside them; ``signoff lock`` in R87's clone with the locked copy beside
it printed LOCK PASS (0 of 14 locked files changed), and the release
bars of section 6 compare it.

Every own check of ``make signoff`` passed in all three runs. In R87
and R88: reset from unknown, loop (9 cycles), gating bench, crossing
bench at 842 and 800 ps, scan shift, the routed netlist proved equal to
the RTL, clock skew (``clk`` 31.0 ps at SS and 18.7 at FF, ``hclk`` 4.9
and 4.9), the skew fault, the floorplan (starting utilization 54.13% of
release 1.7's outline), the spares (640 in 40 clusters, farthest register
29.3 um), the SLVT share (31.7%), the hand-off views within 5 ps of
sign-off in all six sessions, the power table (``runs/r87_power_units.rst``
and ``runs/r88_power_units.rst``), the area table equal to sign-off's
9,794.3 um2 (``runs/r87_area_routed.rst``, and 8,152.3 um2 in 54,514
cells synthesized, ``runs/r87_area_synth.rst``) and the register test on
the routed netlist. In R89: clock skew ``clk`` 30.1 and 17.2 ps, ``hclk``
8.0 and 6.7 ps, starting utilization 53.76%, 448 spares in 28 clusters,
farthest register 33.1 um, SLVT 32.6%, and the derivative's hand-off,
power and register checks. R87 and R88 built the same final DEF as the
work tree (SHA-256 a51e2545), and R89 the same as the derivative's
checkout.

5. Survivors of draws 187 and 188
=================================

Each survivor of the three whole runs was written as a patch and run
through the project's own checks.

=========  ========================================================  ==============================================
Survivor   Change                                                    Answer
=========  ========================================================  ==============================================
187/100    lane 1's row alignment gate opens in a stall              stopped by ``make gating-check``:
                                                                     "g_lane[1].u_lane.u_hfilter.u_gate_align
                                                                     (row alignment) opened in a stall"
187/103    lane 3's step gate opens in a stall                       argued: a stall never meets a step start
187/109    the source write pointer counts past 256 words            new test: the gating bench's ``resets`` run
                                                                     sends a 32 x 32 CU as 520 words and an 8 x 8
                                                                     CU as 22; planted
                                                                     ``source_past_256_written``
188/2      lane 2's row alignment gate opens in a stall              stopped by ``make gating-check``, and a
                                                                     result differs from the model
188/24     lane 1's upper column store slot 8 opens in a stall       stopped by ``make gating-check``
189/26     the fabric reset no longer clears the request             new test: the crossing bench's fabric reset
                                                                     trials; planted
                                                                     ``request_kept_in_fabric_reset``
189/94     the derivative's lane 1 upper column store slot 3         argued: the slot is never written in a stall
           opens in a stall
=========  ========================================================  ==============================================

The gate survivors open their gates only in a stall, which sign-off's
flattened mutation design cannot bind to the gating bench's rules (the
``gating-flat`` row of ``signoff/pending``). Survivor 103's gate loads
the step registers only at a step start, and a probe of the gating bench
counted 24 step starts a lane in ``stalls`` and 18 in ``resets``, none
in a stall: a stall comes only from a full result queue, which cannot
fill while a job is inside (specification, section 5), and the bench's
forced stalls follow reads. Survivor 94 is alike: lane 1's slot 3 was
written in 197 and 38 cycles and stalled in 318 and 44, never both at
once, run with the derivative's own gating bench. Both are argued, not
tested.

Survivor 109 shows only from word 512: the macro's write enable keeps
its own test of bit 8, so the changed pointer stops writing at word 256
and wraps to address 0 at word 512. A source of 264 words did not stop
it; 520 words do ("result 0x41 has cost 437641, the model gives
419862"). The interface specification allows a source longer than its
CU (section 5.2), and both longer sources give the model's results on
the RTL.

Survivor 26, in the derivative's draw, is the part's register block too:
a fabric reset leaves the request high, so the compute end takes the
CTRL value held from before the reset, and ENABLE clears one round trip
late. The crossing bench now gives 48 fabric resets of 8 to 60 ``hclk``
cycles at each period and requires the compute copy to clear within one
round trip (16 ns) after the fabric domain leaves reset. The repaired
RTL clears it in 3.4 to 4.3 ns; the fault gives 13.4 to 16.3 ns, so it is
stopped in 5 of the 48 trials at 842 ps and 8 at 800 ps, a narrow
margin that the specification's bound allows no tighter. The gating
bench's longer sources are in the release bars' commit (ab62dc3). The
fabric reset trials came after it; the crossing bench is not an input of
sign-off, and ``make crossing-check`` and ``make check-faults`` ran on
the final commit.

6. R90 to R92: the release bars
===============================

The release bars ran in the clones of R87, R88 and R89 after each was
moved to commit ab62dc3, which holds the mended planted fault and the
gating bench's longer sources (section 5); the layouts, views and
recorded figures are the whole runs':

.. code-block:: text

   signoff run signoff/ame.toml --release -j 5 --out build/signoff/r90
   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 4676 s
           note: survivor 1 (all): rtl/ame_compare.sv:140: '~stall' stuck at 1, in the logic of u_compare.u_gate_cost.enable
           note: survivor 108 (control): rtl/ame_lane.sv:183: 'subblock_start | (|pulse)' stuck at 1 in
           '(subblock_start | (|pulse)) & ~stall', in the logic of g_lane[3].u_lane.u_gate_pulse.enable
   PASS  faults       53 of 53 items passed, 112 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ame: 32 passed; not applicable: antenna, levels

   signoff run signoff/ame_1250.toml --release -j 5 --out build/signoff/r91
   PASS  faults       5 of 5 items passed, 81 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ame_1250: 32 passed; not applicable: antenna, levels

.. code-block:: text

   signoff run signoff/ame_2lane.toml --release -j 4 --out build/signoff/r92
   PASS  frozen       3 of 3 items passed, 220 s
   PASS  mutants      2 of 2 items passed, 3939 s
   PASS  faults       37 of 37 items passed, 92 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ame_2lane: 32 passed; not applicable: antenna, levels

The default draw caught 29 of 30 and 19 of 20 by the design bench alone
in both configurations of the part, with release 1.7's two survivors
(the compare unit's cost gate, argued equivalent in R21 and R62, and
lane 3's pulse gate, the planted ``pulse_shift_idle``, stopped by ``make
gating-check``). The draw did not move with the register block's new
lines. The derivative's default draw caught 28 of 30 and 17 of 20, as in
release 1.5 (R59), with release 1.5's survivors in the compare unit's
cost gate, the rate unit and lane 0's pulse and Hadamard store gates.
The ``record`` group found every figure of R87 to R89 again.

7. R93: DRC windows
===================

Each sign-off draw runs the deck on 98 of the part's 486 windows, of
which 406 hold layout, and on 59 of the derivative's 294, of which 246
do. Beside the whole runs' and release bars' draws, eight draws of
``signoff run signoff/ame.toml --only drc --seed N -j 3`` (seeds 401 to
408) ran on the work tree's GDS of the same DEF, and one of the
derivative's (seed 501). Every draw was clean. ``make drc-union`` gives
the unions:

.. code-block:: text

   run          windows judged  stock  new union   share
   d187              98      0  43526   97    97   23.9%
   d188              98      0  46132   49   146   36.0%
   default           98      0  45892   23   169   41.6%
   d401 .. d408      98      0     --   73   242   59.6%

   d189              59      0  25347   59    59   24.0%
   default           59      0  23633   34    93   37.8%
   d501              59      0  26373   13   106   43.1%

The windows never drawn are listed in ``runs/r93_drc_windows.txt`` (164)
and ``runs/r93_drc_windows_2lane.txt`` (140). The later draws add fewer
windows each, since the draw weights windows by their signal wires.

8. What failed or went unchecked
================================

- R87 failed on the planted fault ``request_sync_unreset``, which the
  repair had made harmless (section 4); the part is signed off by its
  release bars, R90, on the mended sources, and by R87's own checks.
- The lock was not applicable in the clones of R87 and R88; ``signoff
  lock`` and the release bars compared it.
- The derivative's first new layout moved 447 pin shapes and was
  neither timed nor kept.
- Survivors 187/103 and 189/94 are argued with a probe, not tested.
- The crossing bench stops the fault of survivor 189/26 in only 5 of 48
  fabric resets at 842 ps.
- A synchronizer's first stage that resolves late was reasoned about,
  not simulated (design review, finding 56).
- DRC windows never drawn: 164 of the part's 406 and 140 of the derivative's
  246, listed.
- The derivative's own checks ran in its checkout, whose gating bench
  predates the part's later rules; the crossing bench ran on the
  derivative's register block by hand, at both periods.
