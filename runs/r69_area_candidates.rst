..
   ==========================================================================
   r69_area_candidates.rst : R69, architecture candidates for less area
   ==========================================================================

=================================================
R69: candidates for less area in the architecture
=================================================

1. Summary
==========

Release 1.6 routed to 11,042.1 um2 (R65, commit 5d7c7d4), 572 um2 above
the target of 10,470 um2 in the specification, section 14. Its flow
changes left the architecture as release 1.4 built it. This record
estimates, for each candidate of the architecture, the area that it
frees, its cost in logic and macro power on the workload, and its effect
on the step, the corner-to-corner loop, the stall rule and the port
budgets. The estimates were written before any RTL of release 1.7 and
come from the area tables of release 1.6 (``runs/r65_area_synth.rst``,
``runs/r65_area_routed.rst``), the power table by unit
(``runs/r65_power_units.rst``) and the RTL. Four candidates were chosen,
estimated together at about 1,020 um2, which leaves about 450 um2 of
margin under the target if the estimates hold and about 140 um2 if they
come out 30% high.

2. Unit costs
=============

The estimates use the following routed costs of release 1.6, each taken
from the R65 tables.

==============================  ============  ==========================================
Item                            Routed um2    Source
==============================  ============  ==========================================
Scan flop (SDFHx1)              0.365         4,230.2 um2 over 11,599 flops
Clock tree, per flop            0.016         180.9 um2 over 11,599 flops
Hold buffers, per flop          0.024         281.3 um2 over 11,599 flops
Two-input multiplexer (AO22)    0.131         the kit's LEF (0.486 x 0.27 um)
==============================  ============  ==========================================

3. Candidates
=============

3.1 Window read: no copy for the first stalled cycle
----------------------------------------------------

Each lane keeps 240 hold flops that catch the macros' read data in the
first stalled cycle, a flag, two gates and 240 multiplexers in front of
the read data register, since a disabled macro cycle leaves the read
data unknown. If instead the macro keeps reading, during the whole
stall, the address of its last read before the stall, its output stays
valid and the read data register loads the macro output directly. The
address and read flag registers have advanced when the registered stall
arrives, so the lane needs a copy of the last applied read address of
each macro and of its read flag (17 flops a lane) and a multiplexer on
the 16 address pins.

=================================  ============  ===========================================
Item                               um2           Basis
=================================  ============  ===========================================
Hold flops and flag, less copies   -326.8        (241 - 17) x 4 flops x 0.365
Read data multiplexers             -125.8        960 x 0.131
Clock tree and hold buffers        -35.8         896 flops x 0.040
Address multiplexers               +8.4          64 x 0.131
Total                              about -480
=================================  ============  ===========================================

Power: the hold registers clock only in a first stalled cycle, so the
logic power changes little. Each stalled cycle that follows a read costs
one read of each of the lane's two macros; the workload's stall count
was not known when this was written, and the power check of the release
layout gives the macros' share. Step and loop: unchanged. The address
multiplexer adds one gate to loop edge 7 (the registered address at the
macro pins). Stall rule: the registered stall still reaches every
pipeline register and macro enable in the same cycle, but a window macro
is now enabled in a stall, which the specification, sections 4 and 5,
and the gating rule on the window macros must say. Port budgets:
unchanged.

3.2 Rate: one length a cycle
----------------------------

The rate pipeline computes the rate of the four candidates once a step
in six stages with ten difference subtractors and ten exp-Golomb length
encoders side by side, about 460 flops behind its gate (2,759 cells and
426.2 um2 routed with the cost adders). Its inputs hold for the whole
step, so the lengths can be taken one a cycle through one subtractor and
one encoder, accumulated, and fed candidate by candidate into the
existing multiplier by lambda, two bits a cycle. About 120 flops stay:
a counter, the accumulators, the four scaled rates that the cost adders
read, and the window.

=================================  ============  ===========================================
Item                               um2           Basis
=================================  ============  ===========================================
Flops                              -124          about 340 x 0.365
Subtractors, encoders, adders      -90           nine of ten of each, less a 10-way select
Clock tree and hold buffers        -14           340 x 0.040
Total                              about -225
=================================  ============  ===========================================

Power: below release 1.6's 0.152 mW for the unit. Step: unchanged if the
rates settle before the first SATD of the smallest CU, at lane cycle
9 nsb + 19 = 55 for an 8x8 CU. The window of the specification, section
5, grows from 32 cycles to what the serial schedule needs. Loop: the cost
adders (edge 1) are kept as they are. Stall rule and port budgets:
unchanged.

3.3 Vertical filter: rings aligned to the subblock
--------------------------------------------------

Release 1.4's column store writes each row once into rings of five and
nine slots with free-running one-hot pointers, so every window bit is a
five- or nine-way selection (6 rows x 2 columns x 16 bits), and the path
from the half-select register through it was the longest of synthesis.
Rows arrive at a fixed offset from the lane's subblock pulse. If row r
of a subblock is written to slot r of the nine-slot ring and to slot
r mod 5 of the five-slot ring, with enables taken from the pulses, the
filter reads each window row from one of four slots, chosen by a
registered one-hot row index, and the pointers go.

=================================  ============  ===========================================
Item                               um2           Basis
=================================  ============  ===========================================
Read selection, 9 and 5 ways to 4  -150          about half of the selection, 4 lanes
Pointers                           -20           14 x 4 flops
Upsizing on the shorter path       -10 to -50    R63: the path was 201 ps short in synthesis
Total                              about -180
=================================  ============  ===========================================

Power: every row is still written once into a gated slot, so the clock
power saving of release 1.4 stays; the selection switches less. Step,
loop, stall rule and port budgets: unchanged (the slots and pulses hold
in a stall as now).

3.4 Reference load: one write register set
------------------------------------------

The reference load keeps one write register set per lane (enables,
address and data, 138 flops), 512 of them copies of the same data. A
reference write goes to the same address in every lane, so one set of
address and data can drive the eight window macros, with the lanes'
write enables kept per lane.

=================================  ============  ===========================================
Item                               um2           Basis
=================================  ============  ===========================================
Address and data copies            -148.9        3 x 136 flops x 0.365
Clock tree and hold buffers        -16.3         408 flops x 0.040
Buffers on the broadcast           +30           136 nets to eight macros, estimated
Total                              about -135
=================================  ============  ===========================================

Power: the reference load took 0.156 mW; the broadcast nets are longer
but switch only on reference writes. Step, loop and stall rule:
unchanged. Port budgets: the reference port still ends at the port
register. Timing: the shared register reaches the farthest window macro
across the lanes, which must be checked at the placed distances against
the macro's setup time before the change is kept.

3.5 Vector derivation: not taken
--------------------------------

The vector derivation takes 1,166.6 um2 routed (10.6%) and 0.17 mW, and
is idle in most cycles. A candidate differs from the current CPMV set by
one unit in one component, so the lanes could share one derivation of
the current set and add a per-candidate correction, freeing perhaps 400
to 600 um2. The correction must reach each lane's first subblock vector
at loop edge 6, which adds at least one edge to a loop that takes nine of
its ten, and the lanes would no longer derive their vectors alone. Not
taken in release 1.7.

3.6 Widths: none found
----------------------

The following widths were checked against the ranges of the
specification, section 2.4 and 2.5, with the horizontal filter's output
of R63 (21,994 at most and -5,627 at least, from the taps of
``ame_filter_taps`` and 10-bit samples).

====================================  =====  ==================================================
Register or sum                       Bits   Largest magnitude
====================================  =====  ==================================================
Vertical filter head and tail sums    22     1,418,870 at phase 1 (needs 22 signed)
Vertical filter half row              10     the clipped sample
Hadamard difference                   13     sums of 11-bit differences (needs 13)
Hadamard coefficients                 15     16 x 1,023 = 16,368 (needs 15 signed)
SATD                                  24     32x32 CU: 64 x 16 x 16,368 = 16,760,832 (needs 24)
====================================  =====  ==================================================

No width exceeds its range, so nothing is freed there. The horizontal
filter's internal sums, the vector derivation and the rate were not
checked bit by bit.

3.7 Lane pulse and control registers: not taken
-----------------------------------------------

The lanes' control takes 346.6 um2 routed (200 flops a lane), mostly the
24-bit pulse chain, the selects registered from it a cycle ahead, and
the clamp and sum flags. The registered selects serve the filter and
transform timing, and at most about 20 um2 looked free. Not taken.

4. Choice
=========

The candidates 3.1 to 3.4 are taken, estimated in the following table.

===============================  ==============  ===========================
Candidate                        Estimate um2    Held targets at risk
===============================  ==============  ===========================
3.1 Window read                  -480            macro power in stalls
3.2 Rate                         -225            settle time
3.3 Vertical filter              -180            clock power of the rings
3.4 Reference load               -135            timing to the far macros
Total                            about -1,020
Release 1.6 less the total       about 10,020    target 10,470
===============================  ==============  ===========================

Each change goes into the specification first, keeps its clock gates
under the gating rules with a planted fault for each changed rule, and
is judged by the locked design bench, the project's own checks and a
synthesis with ``make area-table`` before the layout. The measured
figures of each change and of the release layout are in the release
record.
