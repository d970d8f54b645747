..
   ==========================================================================
   r41_power_baseline.rst : R41, where release 1.2's power goes
   ==========================================================================

===========================================
R41: power of release 1.2, by unit and gate
===========================================

1. The run
==========

Sign-off's power check ran alone on the release 1.2 layout, as it stands
(commit 54798fc, DEF SHA-256 7b4d00a8, built again by ``make
release-1.2``):

.. code-block:: text

   signoff run signoff/ame.toml --only power -j 4 --out build/signoff/r41_baseline
   PASS  power        4 of 4 items passed, 358 s
           pass annotated: 100 % (at least 95), of 272652 pins
           pass total: 103.1 mW on the run test=workload,seed=12, mode func, corner TT
           note: activity comes from a run without cell delays, so glitch power is left out
   figures: power_mw=103.12 internal_power_mw=47.569 switching_power_mw=11.16
            leakage_power_mw=1.3872 clock_power_mw=6.1866 sequential_power_mw=12.611
            combinational_power_mw=10.981 macro_power_mw=73.337 pad_power_mw=0
            workload_ns=10515 workload_energy_nj=1084.2

The configuration was release 1.3's ``signoff/ame.toml`` (commit 2baa6d5),
whose files are the release 1.2 layout. The baseline of release 1.4 is
its logic power, ``power_mw`` less ``macro_power_mw``: **29.78 mW**. The
target is at most 26.80 mW.

2. By unit and gate
===================

``scripts/power_by_unit.py`` summed the check's per-instance table by
unit and listed each clock gate with the share of workload cycles in
which its enable was high, from the activity that the check computed
the power with; the table is ``runs/r41_power_units.rst``, written by
that script. What it shows:

- Registers took 12.6 mW (42% of the logic power) and clock buffers
  6.0 mW (20%): 62% in all. The 11,226 scan flops averaged 1.08 uW,
  but those clocked in every cycle took about 2 uW each.
- The vertical filters took 8.0 mW (4 x 2.0), most of it in the column
  store: 448 flops a lane that copied each row through up to nine
  registers, clocked in every cycle. Their gate, with 636 registers and
  about 40 tree buffers a lane, took 1.71 mW a lane, 23% of the logic.
- The gates of the lanes' pipelines (addresses, read data, horizontal
  and vertical filter, transform) were open in every cycle out of a
  stall (enable high 1.000), while a lane's walk was active in 76% of
  the cycles and the block held a job in 88%. Their registers and tree
  buffers took 12.7 mW.
- The rate pipeline's gate (454 registers, 0.86 mW) was open whenever a
  job was in the block (0.879), though its inputs hold for a whole step
  of 166 cycles and its results settle within 25 cycles of the start.
- The subblock pulses (27 registers a lane, 0.10 mW) shifted zeros in
  every idle cycle.
- Repair buffers took 1.69 mW: 7,321 hold buffers (0.74 mW, 2,798 of
  them on scan-in paths, 0.27 mW) and 2,867 setup buffers (0.85 mW).
- Leakage was 0.23 mW of the logic power at the typical corner, so the
  threshold mix can recover little: the LVT and SLVT flops' clock pin
  power differs by 4% in the typical Liberty.

3. Where the power can be recovered
===================================

Written before the first attempt:

1. Registers that are clocked while they hold or carry nothing: the
   lanes' pipelines out of a subblock (up to 12% of 12.7 mW, about
   1.5 mW), the rate pipeline after its results settle (about 0.7 mW)
   and the idle pulses (about 0.35 mW). RTL: gate each on the cycles
   that its data needs.
2. The column store: a row written once into a ring of slots, each slot
   clocked once in five or nine cycles, in place of a copy through nine
   registers. The flops' and tree buffers' power of the store, about
   1.2 mW a lane, falls by about 80%, less the power of the read
   multiplexers that the ring needs. RTL.
3. The clock tree: the tree buffers were SLVT, whose internal power is
   12 to 15% over LVT's on the tree's nets (BUFx6f, typical Liberty).
   Flow: build the tree from LVT buffers.
4. Sizing recovery on paths with slack, SLVT only where a path needs it.
   Flow: give the slack left after repair back as power.
5. Hold buffers on scan-in paths toggle with the data: not taken on, as
   they follow from the hold margins that sign-off's hold needs.
