..
   ==========================================================================
   spec.rst : Moulins-AME design specification
   ==========================================================================

==================================
Moulins-AME design specification
==================================

1. Design
=========

Moulins-AME refines the control-point motion vectors (CPMVs) of one affine
coding unit (CU) at a time for a VVC encoder core. A job names a CU of 8x8
to 32x32 luma samples, its two or three CPMVs, their predictors and a
Lagrange multiplier. The block runs the job's number of steps and returns
the refined CPMVs and the cost of the last step's winner.

The block is one flat level, ``ame``, closed on ASAP7 at 1.188 GHz
(842 ps) at the SS corner, 0.63 V and 100 C with on-chip variation. It
holds about 50,000 cells and nine SRAM macros in an L-shaped outline. The
transcoder carries four encoder cores, so the same database ships four
times. The compute clock is twice the 594 MHz pixel clock of a 4K60 stream,
which gives each core a budget of two cycles per luma sample.

Release 1.5 adds a second level, ``ame_2lane``, a two-lane derivative at
half the throughput (section 13). Sections 1 to 12 describe the four-lane
part, ``ame``.

The ports, the descriptor and result packing, the register map and the
ordering rules are given in the Moulins-AME interface specification. This
document gives the function, the structure, the clocking and the physical
plan.

The RTL was frozen at commit 697a24e. A later RTL change needs a reason
from a sign-off report, a review finding or a failing test, and is made
as an ECO on the frozen design. Release 1.4 changed the clock gating for
power. Release 1.7 changes four units for area, for the open area goal of
section 14 (at most 10,470 um2 of routed standard cells), with function,
ports and register map unchanged: the window macros' stall behaviour
(section 4), the rate unit (section 3.4), the column store (section 5)
and the reference write registers (section 4). Its layout is new from
synthesis on, in the outline that the rule of section 9 gives. Release
1.8 keeps release 1.7's RTL and outline and closes one layout at the
grade's 800 ps for both the part and the grade (section 11). Release 1.9
changes the register block's crossing (section 6), for two faults that
the design testbench found at a compute reset, and lays the part and
grade, and the derivative, out again from synthesis on, each in its
outline and with its pins.

2. Function
===========

The cost of every candidate is computed exactly as below. The reference
model (``tb/ame_model_pkg.sv``) and the RTL agree bit for bit. All shifts of
signed values are arithmetic, so ``>>`` rounds toward minus infinity.

2.1 Steps and candidates
------------------------

Let n be 2 for the 4-parameter model and 3 for the 6-parameter model. Step
s (from 0) refines corner c = s mod n. Four candidates are formed from the
current CPMV set by adding one of the following offsets to CPMV c, in
1/16 sample:

=========  ========
Candidate  Offset
=========  ========
0          (+1, 0)
1          (-1, 0)
2          (0, +1)
3          (0, -1)
=========  ========

A component that would leave the 18-bit range saturates at -131072 or
131071, so a candidate can equal the current set. The candidate with the
lowest cost wins, and on equal costs the lowest index wins. The next step
starts from the winner's CPMV set. The current set itself is not a
candidate, so every step moves a corner.

2.2 Subblock vectors
--------------------

The CU is split into 4x4 subblocks, numbered in raster order. With
W = 2^log2W and H = 2^log2H the CU size and mv0, mv1, mv2 the candidate's
CPMVs, each subblock (i, j) gets one vector by the derivation of motion
vector arrays from affine control point motion vectors in the standard
(ITU-T H.266, Versatile video coding, clause 8.5.5.9):

- dHorX = (mv1.x - mv0.x) << (7 - log2W), dVerX = (mv1.y - mv0.y) << (7 - log2W);
- 6-parameter model: dHorY = (mv2.x - mv0.x) << (7 - log2H),
  dVerY = (mv2.y - mv0.y) << (7 - log2H);
- 4-parameter model: dHorY = -dVerX, dVerY = dHorX;
- with xc = 4i + 2 and yc = 4j + 2,
  vx = (mv0.x << 7) + dHorX * xc + dHorY * yc and
  vy = (mv0.y << 7) + dVerX * xc + dVerY * yc;
- each component is rounded as in the standard's rounding process for
  motion vectors with a right shift of 7,
  v' = (v + 64 - (v >= 0 ? 1 : 0)) >> 7;
- and clipped to -131072 to 131071.

The unrounded sums need 29 bits signed at the extremes, for example an
8x32 CU with the 4-parameter model and CPMVs (-131072, -131072) and
(-131072, 131071), whose last subblock row sums to -142,605,856.

2.3 Reference positions and the window edge
-------------------------------------------

The window holds samples R(x, y) for x and y from 0 to 71. For subblock
(i, j) with vector (vx, vy), let X = pos_x + 4i + (vx >> 4),
Y = pos_y + 4j + (vy >> 4), fx = vx & 15 and fy = vy & 15. The filter
reads rows Y - 2 to Y + 6 and, in each, columns X - 2 to X + 6. A row or
column outside 0 to 71 is replaced by the nearest of 0 and 71. A job whose
reads replace any row or column, in any candidate of any step, gets the
result's clamp flag.

2.4 Interpolation
-----------------

The filter is the 6-tap luma interpolation filter for affine motion of the
standard's luma sample interpolation filtering process (ITU-T H.266, clause
8.5.6.3.2): the 8-tap table for 1/16 positions with its outer taps zero.
Its phases are given in the following table. Tap t0 multiplies the sample
two positions before the integer position.

=====  ======================  =====  ======================
Phase  Taps t0 to t5           Phase  Taps t0 to t5
=====  ======================  =====  ======================
0      0, 0, 64, 0, 0, 0       8      3, -11, 40, 40, -11, 3
1      1, -3, 63, 4, -2, 1     9      3, -10, 34, 45, -11, 3
2      1, -5, 62, 8, -3, 1     10     3, -10, 31, 47, -9, 2
3      2, -8, 60, 13, -4, 1    11     2, -8, 26, 52, -11, 3
4      3, -10, 58, 17, -5, 1   12     1, -5, 17, 58, -10, 3
5      3, -11, 52, 26, -8, 2   13     1, -4, 13, 60, -8, 2
6      2, -9, 47, 31, -10, 3   14     1, -3, 8, 62, -5, 1
7      3, -11, 45, 34, -10, 3  15     1, -2, 4, 63, -3, 1
=====  ======================  =====  ======================

For each of the nine rows r = 0 to 8 and output column c = 0 to 3:

  h(r, c) = (sum over t of f[fx][t] * R(X - 2 + c + t, Y - 2 + r)) >> 2

and for each output row q = 0 to 3:

  v(q, c) = (sum over t of f[fy][t] * h(q + t, c)) >> 6

Both lie outside 14 bits (h from -5,627 to 21,994 and v from -15,122 to
31,488), so each is held as a 16-bit signed value. The prediction is
P(q, c) = Clip3(0, 1023, (v(q, c) + 8) >> 4), as in the standard's default
uni-prediction. This separable form gives the standard's result at every
phase, including fx = 0 or fy = 0.

2.5 Distortion
--------------

For each subblock, D = S - P with S the CU's source samples at rows
4j to 4j + 3 and columns 4i to 4i + 3. The 4x4 Hadamard transform
T = M D M with

  M = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]

is taken, and the subblock's SATD is (S + 1) >> 1 with S the sum of the
absolute values of T. A subblock's
SATD is at most 32,736, and the candidate's SATD is the sum over its
subblocks.

2.6 Rate
--------

For each CPMV component in use (four for the 4-parameter model, six for
the 6-parameter model), d = CPMV - predictor is a 19-bit signed value. Its
code number is u = 2d - 1 for d > 0 and u = -2d otherwise, and its
signed order-0 exp-Golomb length is 2 x floor(log2(u + 1)) + 1. ``bits`` is
the sum of the lengths, at most 6 x 39 = 234. The rate is
(lambda x bits + 2^15) >> 16 with lambda the descriptor's unsigned Q16
value, at most 234.

2.7 Cost and decision
---------------------

The cost of a candidate is its SATD plus its rate. It is at most
64 x 32,736 + 234 = 2,095,338, which fits in 21 bits, so the 24-bit cost
needs no saturation. The reference model asserts the bound.

The decision is a 4-input minimum network of three 2-comparators in two
levels: candidates 0 and 1, 2 and 3, then the two winners. Each comparator
passes its lower-index input on equal costs, so the network returns the
lowest index among the minima. The comparison network model of Sorting
Networks Using k-Comparators (Y. B. Chiang, chapter 2, section 2.1) is the
basis: a minimum network is the first output of a comparison network, and
two levels are the least depth for four inputs.

2.8 Result
----------

After the last step, the result carries the winner's CPMV set and cost,
and the clamp flag of section 2.3. An illegal descriptor runs no step
(interface specification, section 3).

3. Units and pipeline
=====================

3.1 Units
---------

The units are listed with their size at four lanes in the following
table. Cell counts are from the first synthesis (runs/ has the figures).

==================  ==================================================================
Unit                Contents
==================  ==================================================================
``ame_lane``        candidate, subblock vectors, window address and clamp, two
                    reference macros, stall address copy, horizontal filter, column
                    store, vertical filter, conversion, Hadamard, SATD accumulator
``ame_seq``         job intake, descriptor check, store flags, step, corner and pass
                    counters, step start, winner update, source read schedule, result
``ame_rate``        window counter, one difference and exp-Golomb length encoder, bit
                    sums, serial multiplier by lambda, scaled rates, cost adders
``ame_compare``     4-input minimum network, lowest index on ties, CPMV set and
                    candidate registers
``ame_src_store``   source macro, loader, source row broadcast registers
``ame_ref_load``    input register, one write register set for all lanes, write enables
                    per lane
``ame_res_queue``   2-entry result queue, the stall register and its copies
``ame_regs``        AHB-Lite register block and the crossing
wrappers            ``ame_ref_ram``, ``ame_src_ram``, ``ame_clock_gate``, ``ame_sync``,
                    ``ame_reset_sync``
==================  ==================================================================

3.2 Lane interface
------------------

Every lane evaluates one candidate (index pass x LANES + lane number) over
every subblock of the CU, one subblock every 9 cycles. The lanes run in
lock step. Lane time is counted in cycles in which the lane's stall copy
is low, from the edge at which the lane registers ``step_start`` (cycle 0
follows that edge). With nsb subblocks the lane:

- reads reference row r of subblock k at macro edge 9k + r + 5, with the
  address at the macro pins during the cycle before, so its last read is
  at edge 9 nsb + 4 (``REF_READ_END``);
- takes source row r of subblock k from ``src_row`` in cycle
  ``SRC_LEAD`` + 9k + r;
- gives ``satd_valid`` for one cycle, cycle 9 nsb + ``SATD_LAT``, with the
  candidate's SATD and clamp flag.

A lane accepts a new ``step_start`` 9 nsb cycles after the previous one,
so passes follow each other without a gap. The constants are in
``ame_pkg``.

3.3 Corner-to-corner loop
-------------------------

The loop from the registered SATD of one step to registered reference data
of the next takes nine edges, against the limit of ten. It cannot be
pipelined further, because each edge below is needed by the next step.

====  ====================================================================
Edge  Register
====  ====================================================================
1     cost = SATD + rate, in the rate adder
2     winner index and winning CPMV set, after the minimum network
3     CPMV set and ``step_start`` in every lane
4     the lane's candidate CPMVs
5     affine gradients
6     first subblock vector
7     clamped window address at the macro pins
8     macro read
9     read data
====  ====================================================================

A step of nsb subblocks takes 9 nsb + ``SATD_LAT`` + 3 cycles from one
decision to the next. For a 16x16 CU (nsb = 16) this is 144 +
``SATD_LAT`` + 3 cycles, within the limit of 176 at four lanes. With two
lanes a step takes two passes, 9 nsb more.

3.4 Rate
--------

The rate unit forms the four scaled rates of a step one after another
from the step inputs (the current CPMVs, the candidates, the predictors,
the corner, the model and lambda), which hold until the next decision.
Cycles are counted from the one in which ``step_start`` is high (cycle
0). The unit reads the current CPMVs and the predictors from cycle 1 and
the candidates from cycle 7. The four candidates are registered in
``ame_compare``, beside the CPMV set, from the current corner vector with
the saturation of section 2.1, and are valid from cycle 2; the rate unit
reads no lane.

A counter that the step start sets to 1 selects one distance a cycle. A
single subtractor and a single exp-Golomb length encoder give its code
length, which is registered. The lengths of the current components are
summed twice, a cycle after they are measured: once without the corner's
x component, for candidates 0 and 1, and once without its y component,
for candidates 2 and 3. A component that the 4-parameter model does not
use adds nothing. A candidate's bits are the sum for its axis plus the
registered length of its own moved component, which is measured again in
every cycle of its product.

The bits are multiplied by lambda two bits a cycle, the least significant
pair first. Each cycle adds 0, 1, 2 or 3 times lambda to a 16-bit
accumulator and drops the two lowest bits of the sum, which no later
digit can change. After the fourth digit the accumulator holds bits 23
to 8 of the 24-bit product, and bits 23 to 15 are kept as the
candidate's scaled rate, which the cost adder adds with rounding
(section 2.6). The schedule is given in the following table, for
candidate c from 0 to 3.

===================  ==========================================================
Cycle                Work
===================  ==========================================================
0                    both sums cleared
1 to 6               length of component x0, y0, x1, y1, x2, y2
2 to 7               length measured in the cycle before, added to the sums
7 + 4c to 10 + 4c    length of candidate c
8 + 4c               digit 0 of candidate c, into an accumulator taken as zero
9 + 4c to 11 + 4c    product digits 1 to 3 of candidate c
end of 11 + 4c       scaled rate of candidate c loaded from the sum of digit 3
===================  ==========================================================

Every scaled rate is therefore loaded by the end of cycle 23, inside the
24-cycle window of section 5, and is not written again until the next
step start. With two lanes the second pass's step start runs the
schedule again on the same held inputs and loads the same rates. The
two-lane derivative of section 13 is made from release 1.5's RTL, with
its rate pipeline and release 1.9's register block, and this RTL was not
simulated at two lanes. The first SATD of a step
arrives in cycle 9 nsb + ``SATD_LAT`` + 1, because the lane's cycle 0 is
cycle 1 here. For the smallest CU (8x8, nsb = 4) that is cycle 56, 32
cycles after the last rate is loaded.

4. Memories
===========

Nine macros are used, all single-port kit macros behind wrappers: two
``fakeram_256x128`` (16.72 x 84.0 um) in every lane and one
``fakeram_256x64`` (16.72 x 42.0 um) for the source. Their pins are all on
one long edge on M4, and their obstructions cover M1 to M4.

The window is 72 x 72 samples, the 64-sample search range plus the filter
margin rounded up to whole words. Word w of row y goes to macro A for even
w and macro B for odd w, at address 3y + w / 2, which uses 216 of 256
words. A 9-sample row segment starting at column x0 (clamped to 0 to 63)
lies in words x0 / 12 and x0 / 12 + 1, one in each macro, so one read of
each macro gives it. Clamped columns stay inside that segment. A reference
write goes to the same macro and address in every lane at once.

The reference load therefore holds one write register set, the macro
address and the 128-bit word, which drives the write pins of all eight
window macros. It loads from the input register in the cycle after a word
is taken, behind one clock gate that takes the control hub's stall copy.
For each lane the reference load also keeps a pair of write enables
(macro A and macro B) behind a gate with that lane's stall copy, placed
in the lane's region, so that the enable of every macro is registered
next to it. All stall copies take the same inputs and hold the same
value in every cycle, so the choice of copy is a matter of placement
alone, and sign-off times each gate's path from its copy. A write that
meets a stall is held by both and reaches the macro in the first cycle
after the stall. A compute reset clears the enables, so a word accepted
before the reset is not written and the window must be loaded again
(section 6).

The shared set is timed against the placed distances of release 1.6
(run R65). From a point between the lanes the farthest data pin, on lane
3's macro B, lies 154 um away (Manhattan). In that layout the input
register already drove each lane's set over up to 173 um, in at most 280
ps of wire and buffers and with 400 ps of slack or more. The same wire to
the macros, with the macro's setup time of 50 ps in place of the flop's 40
ps and a tree to eight pins, is estimated to leave about 300 ps of slack.
One set per pair of lanes is therefore not needed.

The source CU is stored one 4-sample row segment a word, in raster order,
at most 256 words for 32x32.

The kit's macro model drives read data unknown when the macro is not
enabled, and a real macro may not hold it either. The design never relies
on read data surviving a disabled cycle. Instead, a window macro reads the
address of its lane's last read again in every stalled cycle, so its
output still holds that word at the first edge after the stall, where the
read data register takes it. The stall is registered, and the address
registers and the read flag have already advanced when it arrives. Each
lane therefore keeps a copy of the address applied to each macro and of
the read flag: at every edge at which the address registers load, the
copy takes their old value, which is the address that the macros read at
that edge. In a stall the macro pins take
that copy, the macro is enabled only if the cycle before the stall was a
read, and the write pin is low. A reference write that waits in a stall
is made in the first cycle after it. The compute reset holds the macros
disabled in a stall and clears the copied read flag, so a stall in the
first cycle after a reset enables no macro either.

Every stalled cycle that follows a read costs one read of each window
macro of the lane. A stall meets a lane with a job inside only if the
queue fills while the job runs, which the job rule of section 5 rules
out, so the workload never pays for it.

The source macro keeps its hold register: its read data is caught in the
first stalled cycle and taken from there at the first edge after the
stall, as in every release before. Its 40-bit word made a copy of the
address no cheaper.

The kit's Verilog models OR each write into the stored word and start
unknown, so they cannot serve a bit-exact testbench. ``models/`` holds the
project's own model of each macro, with a plain write, old data on a read
during a write and unknown read data after a disabled cycle. It is the
macros' model for RTL and netlist simulation.

5. Stall and clock gating
=========================

The stall is registered once, in ``ame_res_queue``, as "the queue holds two
results after this cycle's push and pop". A result is therefore never
pushed into a full queue, even when illegal jobs are answered in
consecutive cycles. The register is replicated, one copy for each lane and
one for the control hub, all with the same inputs. Synthesis keeps the
copies, and each copy is placed at the clock gates of its region. The
reference load's shared write register takes the hub's copy, and its
write enables take the copy of their lane (section 4). The copies are
equal in every cycle, so the word and its enables move together.

Every register group with an enable sits behind an ``ame_clock_gate`` whose
enable includes the stall, and whose test enable is ``scan_en``. The
domain's synchronized reset is ORed into every gate enable, so that a
synchronous reset reaches registers whose gate would otherwise stay
closed. There are exceptions to both rules. The result, busy and stall
counters, the groups that track the stall itself and the register block
have enables without the stall. The address phase and the control and
snapshot holding registers have no reset term, and two groups take the
other domain's reset: the event flags use the fabric reset synchronized
to ``clk``, and the snapshot copy the compute reset synchronized to
``hclk``. The gating bench holds every gate to these rules. The gate's
clock arrives early by the depth of the tree below it,
and the stall path is timed against that earlier edge. Only the result
queue, the stall registers, the synchronizers and the reset synchronizers
run on the ungated clock among the registers. The macros also take the
ungated clock, and their enable pins stand in for a gate: the source
macro's enable includes the stall, and a window macro's leaves it out
only to read again (section 4).

The block holds one job at a time and pushes its result after the job's
last cost, so the queue cannot fill while a job is inside: a stall never
meets job data in a lane or the control hub. The gating bench holds each
stall copy low whenever its region holds job data, and forces stalls into
running jobs only to test the stall paths.

Gates follow the data, not only the stall (release 1.4). A lane's
pipeline from the macro addresses to the transform runs only while its
walk is active or a subblock pulse is set, that is while a subblock is
in flight; its registers hold their values in other cycles. The subblock
pulses shift only while one of them is set or a subblock starts. The rate
unit's registers, except the cost adders, run from each step start for 24
cycles, the ends of cycles 0 to 23 of section 3.4, which is exactly the
rate schedule. The scaled rate of candidate c is settled from the end of
cycle 11 + 4c to the end of the step. The gating bench holds the lanes'
pipeline gates, slots and pulses to the job rule (never with no job in
the block, never in a stall), each gate to its own enable, the rate
schedule to its window, counted in unstalled cycles from the step starts
alone, and each scaled rate to bits 23 to 15 of lambda times its bits
from its settle cycle on and at every cost adder load.

The vertical filter's column store writes each row once and reads it
where it stands. It is a ring of five slots for columns 0 and 1 and a
ring of nine for columns 2 and 3, and each slot sits behind its own gate.
Since release 1.7 the rings are aligned to the subblock. Row r of
subblock k reaches the store in lane cycle 9k + r + 8 and is written at
the edge that ends it, into slot r of the nine and slot r mod 5 of the
five. The slot enables are taken from the subblock pulses, so a slot
loads only while its row is in flight and holds in a stall together with
the pulses.

Columns 0 and 1 of output row i (i = 0 to 3) are filtered in the cycle in
which row i + 5 arrives. Window row j (j = 0 to 4) is read from slot
(i + j) mod 5, and window row 5 is the arriving row. Columns 2 and 3 of
output row i are filtered four cycles later, in the cycle in which the
next subblock's row i arrives, from slots i to i + 5 of the nine. Slot i
is written at the end of that cycle, so it still holds the old row when
it is read. Each window row is therefore taken from one of four slots,
selected by a one-hot output row index that is registered from the
pulses a cycle ahead. The two halves' window rows are ORed, so at most
one row index may be set in a cycle, and the gating bench holds them to
that. The last subblock of a step needs no successor, since the pulses
run on until its last row has been filtered.

A window macro is enabled only for a word of the window loader or a read
of its lane's walk. In a stall it may be enabled only to read again,
with the write pin low, the address that it read in the last cycle
before the stall, and only if that cycle was a read. The read data that
a lane takes at the first edge after a stall must equal the data of
that last read. The gating bench holds every window macro to both rules,
also with stalls forced into a running job, where the queue cannot put
them.

6. Clocks, resets and the crossing
==================================

``clk`` runs everything except the register block, which runs on ``hclk``.
Both resets are asynchronous at the pins and pass through a two-stage
reset synchronizer in their own domain, which then resets that domain's
registers synchronously. The minimum lengths (16 ``clk`` cycles for
``rst_n``, 8 ``hclk`` cycles for ``hresetn``) cover the reset synchronizer
and the cycle through the gated clocks, and for ``rst_n`` also the compute
reset's way to the fabric side through a two-stage synchronizer on
``hclk``, at most three ``hclk`` cycles after the compute domain enters
reset. The fabric side then holds the request low, so the handshake is
cleared at both ends and need not complete inside the reset.
A compute reset clears the store flags and the reference write enables,
so a word taken before it is not written, and the window and the source
are loaded again after it.

Control crosses to ``clk`` and snapshots cross back through one four-phase
request and acknowledge handshake with two-stage synchronizers. The
request and the acknowledge are the only signals that cross, besides the
compute reset state synchronized to ``hclk``. The data travels in holding
registers that have no reset and load only when a handshake begins: CTRL
at the request's rise on the fabric side, the snapshot at the take, where
the compute end first sees the request. They are therefore stable while
the other side captures them. The fabric side holds its request low while
it sees the compute domain in reset, and a compute reset clears the
compute end, the acknowledge and the request's synchronizer. The first
handshake after a compute reset therefore starts afresh and carries the
CTRL value current at its start, so both copies of CTRL agree within one
round trip after either reset alone, unless CTRL is written after the
reset. The compute reset state reaches the fabric side through a
synchronizer that no reset clears.

An error event waits in the compute domain until a take with no event set
in flight, which moves the waiting events into the snapshot as a new set
under a one-bit tag that alternates from set to set. The set stays in
flight until the compute end sees the request fall while its acknowledge
is high, which happens only after the fabric side has captured the
snapshot. A take while a set is in flight, after a compute reset cut the
handshake, sends the same set under the same tag again. The fabric side
sets ILLEGAL_SEEN and CLAMP_SEEN only from a set whose tag differs from
the last one it captured, so each event is reported exactly once, also
when a compute reset falls between the capture and the end of that
handshake. The events, the set in flight and the compute side's tag take
only the fabric reset, which clears the events and the set and sets the
tag opposite to the fabric side's last tag, so the first set after it is
taken as new. A snapshot with no event in its set carries the set's tag
all the same.

The fabric side captures an AHB-Lite address phase into registers that
have no reset whenever ``hready`` is high, so a transfer in the first
cycles after ``hresetn`` rises is not lost. It holds such a transfer in its
data phase with ``hreadyout`` low until its own reset has ended.

7. Test
=======

Full scan uses 16 chains. Chains 0 to 14 hold the ``clk`` flops and chain 15
the ``hclk`` flops, so no chain crosses a clock. Scan flops are swapped in
after the floorplan and stitched by location after the first global
placement. No chain ends on a synchronizer's first stage. In ``shift`` mode
both clocks run at 100 MHz and ``scan_en`` is a timed input with its own
buffer tree. The clock gates' test enables are driven by ``scan_en``, so
every flop shifts.

8. Timing
=========

At SS, 0.63 V, 100 C with 5% OCV a stage has 842 ps less 25 ps of setup
uncertainty, about 90 ps of scan flop overhead, up to 80 ps of skew and
about 45 ps of OCV, which leaves about 600 ps of logic and wire. Stages
are planned at 590 ps. Filters and the Hadamard take two stages each. The
macro read takes about 240 ps (a typical-only model derated by 10%), so
its data is registered next to the macro before any logic. Hold is closed
at FF with 8 ps of uncertainty.

The port budgets count from the mean clock arrival at the port registers.
They are 295 ps on the reference load, 380 ps on job and source, 420 ps on
the result and 1.0 ns on the register port, in both directions. LVT cells
are unrestricted and SLVT cells may be at most 35% of all cells.

9. Floorplan
============

The outline is an L. Its bounding box is 3:2, and its north-east corner,
40% of the width by 45% of the height, belongs to the reference fetch
engine and holds no rows, grid or wires. The box is sized from the
synthesized cells and macros at the starting utilization of 54% of the L.
At the first synthesis (20,529 um2 with macros) this gave a box of
271.35 x 180.90 um with a notch of 108.92 x 81.54 um, the slot that
releases 1.2 to 1.6 kept. Release 1.7's netlist (7,976.1 um2 of cells and
11,938.1 um2 of macros) gives a box of 267.30 x 178.20 um with a notch of
107.03 x 80.46 um, 2.96% smaller than the slot, and takes it. Its pins
keep the edges, order, layers and shapes of release 1.2's abstract and
slide along their edges in proportion, onto the nearest track. Release
1.8's netlist, synthesized at 800 ps (8,148.3 um2 of cells), would ask
for 268.11 x 178.74 um, a box 0.6% larger; a change under 2% keeps the
outline, so release 1.8 stays in release 1.7's and starts there at
54.12% of the L.

Two bands of upright lane tiles would need 84 + 10 + 84 um of the west
arm's 173.9 um core height, so the tiles are arranged in columns instead.
Macros lying east-west are no way out, because their pin edge then runs
along M4 and no wire can leave a pin. The arrangement is listed in the
following table for release 1.7, with lower-left corners in um.

=============  ====================================================================
Tile           Place
=============  ====================================================================
control hub    strip along the west edge, x 2.16 to 34.29, with the source macro
               at (4.32, 4.32), pins facing east into the hub
lane 0         macros stacked in one column at x 36.29, pins east, flush with the
               core's south and north edges (y 2.16 and 90.72)
lanes 0 and 1  one shared logic channel, x 53.01 to 99.36 (23 um a lane)
lane 1         macros stacked at x 99.36, pins west
lane 2         macros stacked at x 118.37, pins east, with its channel up to the
               notch's west edge and into the strip under the notch
lane 3         upright tile on the south edge of the strip under the notch (y
               4.32): macro A at x 177.55, a 36.4 um channel, macro B at x
               230.69, pins facing the channel, at least 4.5 um below the notch
=============  ====================================================================

The control hub (sequencer, minimum network, rate, source macro, result
queue and register block) sits next to the job, source and register pins
on the west edge and the result pins on the south edge. Reference-load
pins sit on the notch's two inner edges, next to lanes 2 and 3. The
farthest lane is about 200 um from the minimum network, so the loop's
compare and broadcast edges each have a full cycle for the wire. Macros
keep a 2 um halo, and every macro pin lies on a routing track.

Signals route on M1 to M7. The power grid uses M1 and M2 rails, M5 and M6
straps (also over the macros, which take supply on M4) and an M8 and M9
mesh, with the block's supply pins on M9. The static drop stays within 3%
per rail, with 5 mW for each 256x128 macro and 3 mW for the 256x64. The
M5 and M6 straps stand 5.4 um apart and the M8 and M9 mesh 21.6 um apart.
At a 10.8 um strap pitch the drop reached 4.26% on VDD (run R07). At 5.4 um it
is 2.58% on VDD and 2.50% on VSS at 103 mW (run R18), fed from bumps on a 43.2 um
pitch for each rail, the two rails sharing columns half a pitch apart. The
integration notes, section 5, give the feed points as a requirement on the
core's grid. The stack from M5 to M8 holds at most eight rows of
cuts, so that its pad on M6 stays within the 640 nm width limit.

10. Spare cells
===============

Release 1.1 adds spare cells, so that a late change to the function can
be made on metal alone. The block ships four times from one database,
and a change on metal keeps the base layers of every copy. The spares are
added into the gaps of the routed release 1.0 layout, whose cells, wires,
pins and clock tree are kept (section 10.3).

10.1 Mix and count
------------------

A cluster holds the cells of a typical fix in one register group, a
changed condition of up to a dozen gates with one new flop and one new
clock gate. Its mix is given in the following table.

==========================  ======  ===  ============================
Cell                        Count   Vt   Use
==========================  ======  ===  ============================
``INVx2``                   2       LVT  inversion, small buffer
``BUFx2``                   2       LVT  buffer
``NAND2x1``                 2       LVT  logic
``NOR2x1``                  2       LVT  logic
``AOI21x1``, ``OAI21x1``    1 each  LVT  complex gates
``AOI22x1``, ``OAI22x1``    1 each  LVT  two-way select
``XOR2x1``, ``XNOR2x1``     1 each  LVT  compare, parity
``SDFHx1``                  1       LVT  scan flop, as in the design
``ICGx1``                   1       RVT  clock gate, as in the design
``TIELOx1``                 1       LVT  tie cell of the cluster
==========================  ======  ===  ============================

The spares are 1% of the functional cells (every cell but fill, decap and
taps), rounded up to whole clusters of 16. At 70,125 cells this is 44
clusters. A register farther than the reach from every cluster gets one
more, and release 1.1 has 45 clusters, 720 spares and 45 tie cells.

10.2 Placement, ties and names
------------------------------

Every register lies within 40 um (Manhattan) of a cluster's centre, the
mean of its cells' centres, so both arms hold clusters. The clusters
follow the registers' density. No spare stands in the mouth of a channel
between two macros, the strip 8 um either side of the open end of a gap
of at most 50 um between two macro edges, because wires into the macros
and the lane channels crowd there.

Every input of a spare, the flop's clock and the clock gate's clock
included, is tied to its cluster's tie cell. A metal-only change frees an
input by cutting its wire from the tie net. No output of a spare drives a
net. The spare flop and clock gate are therefore off the clock tree. A
change that uses one connects its clock pin to the nearest leaf net of
the register group that it joins, whose skew and load are timed again on
the changed database.

Every spare is named ``spare_cNN_MM`` (cluster NN, cell MM). The
cluster's tie cell ``spare_cNN_tie`` drives its tie net ``spare_cNN_low``.
Every check names the spares by the prefix ``spare_``. The spares and tie
nets are marked so that no repair
moves or resizes them.

10.3 Layout
-----------

The spare stage reads the routed release 1.0 database. It removes the
fill and decap cells under each spare, places the spares on the row
sites, the widest first and nearest the cluster's centre, routes the tie
nets alone and fills the gaps again. Release 1.0's cells do not move, and
its wires stay as they were. The sign-off configuration compares the
release 1.1 layout with the release 1.0 database for ports, netlist,
logic, clock tree, placement, pins, pin order and outline, with the
spares as the only exception.

10.4 Use in a metal-only change
-------------------------------

A metal-only change reads the routed database of the release that it
changes. Each gate of the change takes the free spare of its master that
lies nearest the logic it joins. Its inputs are cut from the tie net and
wired to their signals, and its output drives a new net. No cell is
added, removed, moved or resized, and fill stays as it was. Only the nets
whose pins change are routed. Every other routed net is held for that
route, and its wires are compared with the start afterwards. A spare in
use keeps its name, leaves the spare view, and is exempt from the rule
that its inputs are tied and its output is free. Release 1.2 is the first
such change (integration notes, section 8).

11. Speed grades
================

The 1.25 GHz grade is a second layout of the same RTL for cores that run
``clk`` at 800 ps. Function, cycle counts and the register map are those
of the 1.188 GHz part, and so are ``hclk`` (2.0 ns), the shift clock
(100 MHz), the uncertainties, the skew limit, the port budgets in ps, the
SLVT share, the drop, the signal layers and the throughput and loop
targets above. The bound on crossings and asynchronous inputs is one
compute period, 800 ps. A stage then has 800 ps less 25 ps of setup
uncertainty, about 42 ps less logic and wire than in section 8, and the
block's share of each ``clk`` port path is 42 ps shorter.

Up to release 1.7 the grade was a layout of its own: release 1.3's, of
release 1.2's RTL, in release 1.2's slot, with its own synthesis, cells,
threshold mix, placement, clock tree and spares. From release 1.8 the
part and the grade are one layout of one RTL: it is synthesized and laid
out against the grade's 800 ps, and the same GDS, netlist and abstract
are signed off twice, as the grade with its own configuration at 800 ps
and as the part with the part's at 842 ps, each holding every target of
its own. The outline and pins are the part's of release 1.7 (section 9),
and the die stays within 49,100 um2. The hand-off views are one set, with
the constraints of each mode at each frequency.

12. Power
=========

The power that counts is the logic power on the workload: sign-off's
``power_mw`` less its ``macro_power_mw``, from the power check of the
routed layout with its extracted parasitics, in mode ``func`` at the
typical corner, with the activity of the design bench's ``workload``
test at seed 12 simulated on the routed netlist. The macros' power is
their Liberty power plus the assumed 5 mW per 256x128 and 3 mW for the
256x64, and is left out because the layout does not change it. The
activity comes from a simulation without cell delays, so glitch power is
not counted, and no change is credited with a saving on glitches.

Release 1.2 took 29.78 mW of logic power. Release 1.4 is a layout of the
1.188 GHz part in the same slot that takes at least 10% less: at most
26.80 mW, computed by the part's sign-off configuration as the goal
``logic_power_mw``. Every other target of this specification holds for
it unchanged. ``scripts/power_by_unit.py`` sums the check's per-instance
power by unit and clock gate.

13. Two-lane derivative
=======================

The derivative is the block with two candidate lanes in place of four.
It has half the part's throughput, so at 1.188 GHz it serves half the
pixel rate. Function, ports, register map, clocks (``clk`` 842 ps,
``hclk`` 2.0 ns), modes, corners, margins and port budgets are those of
the part, and so are the grid, the scan chains and the spare scheme of
sections 7, 9 and 10. Its outline and floorplan are its own, sized from
its own synthesis in release 1.5. Release 1.9 lays out release 1.5's RTL
with the part's register block in that outline, and every signal pin
keeps release 1.5's place, layer and shape.

13.1 Level and names
--------------------

Both levels have the top module ``ame``, the part's clocks, resets, modes
and port names, and are built from the same RTL with ``make
LEVEL=ame_2lane`` (``LEVEL=ame`` is the default). The names that differ
are listed in the following table.

======================  ===================================  ===========================================
Item                    Part                                 Derivative
======================  ===================================  ===========================================
level                   ``ame``                              ``ame_2lane``
``LANES``               4                                    2
ID register             0x414D4514                           0x414D4512
lane count file         ``rtl/levels/ame/ame_level_pkg.sv``  ``rtl/levels/ame_2lane/ame_level_pkg.sv``
design file             ``design.json``                      ``designs/ame_2lane.json``
flow settings           ``flow/settings.tcl``                ``flow/levels/ame_2lane.tcl``, read over
                                                             ``flow/settings.tcl``
sign-off configuration  ``signoff/ame.toml``                 ``signoff/ame_2lane.toml``
locked limits           ``signoff/ame.limits.toml``          ``signoff/ame_2lane.limits.toml``
build folder            ``build/ame/``                       ``build/ame_2lane/``
views                   ``views/``                           ``views/2lane/``
======================  ===================================  ===========================================

The ID register holds 0x414D451 followed by ``LANES`` (interface
specification, section 7.2).

13.2 Lane count
---------------

``ame_pkg::LANES`` is taken from ``ame_level_pkg::LANES``, which each
level defines in its lane count file. The level's design file names that
file first, and the Makefile takes the RTL list of every tool from the
design file: synthesis, the simulator, the equivalence proof and the
gating bench. No tool can therefore see another lane count. A count must
not be set on the command line of a single tool, because the netlist
would then disagree with the RTL that the other tools read (design
review, finding 24). With the change the part's synthesized netlist and
routed DEF rebuild byte-equal to release 1.4's (DEF SHA-256 963a4f6c).

13.3 Throughput
---------------

Two lanes evaluate the four candidates of a step in two passes. The
candidate index is pass x ``LANES`` + lane, and the lowest index wins
ties across both passes. The second pass adds 9 nsb cycles to the step
of section 3.3, so a 16x16 step takes 166 + 144 = 310 cycles. The
design bench's ``workload`` test gives FIGURE step_cycles 310 and FIGURE
lanes 2. The locked goal bounds step_cycles x lanes / 4 by 176, and the
derivative gives 155.

At half the part's throughput the derivative serves half the pixel rate
of section 1, 297 MHz, with a budget of four ``clk`` cycles per luma
sample.

13.4 Size
---------

The outline is sized by the rule of section 9 from the derivative's
first synthesis (run R51), which gave 5,313.4 um2 of standard cells and
6,320.2 um2 of macros. The macros count by their outlines, four 256x128 window
macros of 16.72 x 84.0 um and one 256x64 source macro of 16.72 x 42.0 um.
The 3:2 box loses its north-east corner, at least 40% of the width by
45% of the height, to the reference fetch engine. Its height grows two
rows (0.54 um) at a time until the L core, inside the 2.16 um margin,
holds the cells and macros at 54% or less.

The cells and macros need 11,633.5 / 0.54 = 21,543.6 um2 of core. A box
136.62 um high gives 21,477.9 um2, and the next step gives the outline in
the following table.

====================  =========================================
Quantity              Value
====================  =========================================
box                   205.74 x 137.16 um
notch corner          (123.12, 75.06), notch 82.62 x 62.10 um
L area                23,088.6 um2
L core                21,625.9 um2
starting utilization  53.79%
====================  =========================================

The notch corner is rounded down to the macro grid (0.432 um) in x and
to whole row pairs in y, which makes the notch slightly larger than its
share. The sign-off configuration holds the outline with the goal
``die_area_um2`` at most 28,220 um2. As for the part, the figure is the
area of the bounding box, here 28,219.3 um2, and the L's own area stays
23,088.6 um2.

13.5 Macros
-----------

The four window macros stand upright in one row along the north of the
west arm, at y 49.68 with their tops at 133.68, 1.32 um under the core's
north edge. Each lane is a pair back to back, macro A with its pins west
(R0) and macro B with its pins east (MY). The source macro stands
upright at the south-west corner of the strip under the notch, with its
pins west toward the lanes and the source store. The macro places are
listed in the following table for release 1.7, with lower-left corners in um.

===========================================  ===============  =======  ======  ===========  ========
Instance                                     Master           x        y       Orientation  Pin edge
===========================================  ===============  =======  ======  ===========  ========
``g_lane[0].u_lane.u_read.u_ram_a.u_macro``  fakeram_256x128  12.528   49.680  R0           west
``g_lane[0].u_lane.u_read.u_ram_b.u_macro``  fakeram_256x128  33.264   49.680  MY           east
``g_lane[1].u_lane.u_read.u_ram_a.u_macro``  fakeram_256x128  73.872   49.680  R0           west
``g_lane[1].u_lane.u_read.u_ram_b.u_macro``  fakeram_256x128  94.608   49.680  MY           east
``u_src_store.u_ram.u_macro``                fakeram_256x64   123.120  4.320   R0           west
===========================================  ===============  =======  ======  ===========  ========

The backs of a lane's pair stand 4.02 um apart, two halos. Macros keep a
2 um halo and stand on whole sites, rows and M4 tracks.

13.6 Channels and lane budgets
------------------------------

The row leaves three channels, each counted from the core edge or the
next macro to the macro's edge, halo included. They are listed in the
following table.

=======  ==================  ==========  ======================
Channel  x (um)              Width (um)  Macro pins facing it
=======  ==================  ==========  ======================
west     2.160 to 12.528     10.4        A0
shared   49.984 to 73.872    23.9        B0 and A1
notch    111.328 to 120.960  9.6         B1, and the notch edge
=======  ==================  ==========  ======================

Below the row lies the band, 45.5 um tall across the arm, which holds
the lanes' filters, Hadamard and vector derivation. Each lane is
budgeted as its channels and its share of the band. Lane 0 has the west
channel, the west half of the shared channel and the band west of the
shared channel's middle (x 61.928). Lane 1 has the rest of the arm.
The floorplan check holds each lane's cells to the area of its budget at
the placement density. The strip under the notch holds the source macro.

Placement moved the control units from the plan. The sequencer, register
block, rate adders and most of the minimum network stand at the west end
of the band (x 0 to 40 um), next to the job and register pins on the
west edge, while the reference load sits at the notch's corner near its
pins, and the source store and result queue between the arm and the
strip. The strip holds most of lane 1's filters. This arrangement met
every timing target on the first layout, and the two arrangements that
held the lanes to their budgets did not (run R52).

In the first layout (runs R51 and R53) each lane's cells fit its budget at the
placement density of 0.70: lane 0 has 2,174.7 um2 of cells in a budget
of 4,668.9 um2, and lane 1 2,180.4 um2 in 4,571.2 um2. Placement is
free, and it put only 55.4% of lane 0's cell area and 34.4% of lane 1's
inside their own budgets. Lane 1's filters stand mostly in the strip
under the notch, and lane 0's across the middle of the shared channel.
Fences of the placer round the budgets cost 645 ps of setup at placement
with the budgets as drawn, and 253 ps with budgets drawn tighter, so the
layout keeps free placement. ``make lane-share`` holds each lane's share
inside its budget to 80% and fails, which is listed as a miss. Global
routing had no overflow, and the estimated congestion map (``make maps
LEVEL=ame_2lane``) shows no hot spot at the channels' mouths.

13.7 Pin sides
--------------

The pins keep the part's edges and are placed by the flow, as listed in
the following table.

=================================  ==========================  ==========================================
Pins                               Edge and extent             In front of them
=================================  ==========================  ==========================================
job, source, register port,        west, y 4.0 to 133.0        the band, and A0's pin edge across the
clocks, resets and scan (449)                                  west channel within the row's height
reference address and data (59)    notch's west, y 79.4 to     B1's pin edge across the notch channel
                                   130.6
reference data and handshake (82)  notch's south, x 127.7 to   the reference load
                                   199.1
result (146)                       south, x 145.9 to 159.9,    the result queue and lane 1's filters
                                   east of the source macro
=================================  ==========================  ==========================================

No pin faces the pinless back of a macro.

14. Area
========

The area that counts is the routed standard-cell area: sign-off's
``cell_area_um2``, the sum of the LEF sizes of every standard cell of
the routed layout, with fill, decap, tap and end cells and the macros
left out. ``make area-table`` gives the same sum by unit and by class of
cell (flops, clock gates, logic, logic rebuilt by repair, repair
buffers, hold buffers, clock tree, spares and ties), and on a signed-off
layout it must equal sign-off's figure to 0.01 um2.

Release 1.4 took 11,634.7 um2. Release 1.6 is a layout of the 1.188 GHz
part with at least 10% less: at most 10,470 um2, computed by the part's
sign-off configuration as the goal ``cell_area_um2``. The logic power of
section 12 stays at most 26.80 mW, and every other target of this
specification holds unchanged. The synthesized area, which sizes the
outline, is recorded beside the routed one in the following table.
Release 1.2 is a metal-only change of release 1.1, whose synthesized
netlist it carries.

=======  ===============  ===========  ===========  ============  ====
Release  Synthesized um2  Synthesized  Routed um2   Routed cells  Run
                          cells
=======  ===============  ===========  ===========  ============  ====
1.2      8,590.6          58,809       10,581.5     70,890        R28
1.4      9,448.1          64,418       11,634.7     77,931        R45
1.6      9,108.6          60,230       11,042.1     71,442        R65
1.7      7,976.1          52,736       9,573.1      62,140        R72
=======  ===============  ===========  ===========  ============  ====

The outline rule of section 9 applied to release 1.6's netlist (9,108.6
um2 of cells and 11,938.1 um2 of macros at 54% of the L) gives a box of
274.59 x 183.06 um, 50,266 um2, which is 2.4% larger than the slot of
release 1.2. The slot therefore stayed, 271.35 x 180.90 um with its pins
and pin order, and that netlist started in it at 54.99%. Release 1.7's
netlist gives 267.30 x 178.20 um, 47,633 um2, 2.96% smaller than the
slot, so it takes that box and starts at 53.65% (section 9).

Release 1.6 reached 11,042.1 um2, 5.1% under release 1.4, with every
other target met, and left the goal open. What limited the area, and the
attempts made, are given in Moulins-AME, release 1.6, section 3.

Release 1.7 changes the architecture where the area lay: the window
macros read again in a stall in place of 960 hold flops (section 4), the
rate is computed one length a cycle (section 3.4), the column store is
read through four-way selects (section 5), and one reference write set
serves every lane (section 4). It reached 9,573.1 um2, 17.7% under
release 1.4 and 13.3% under release 1.6, in the outline that the rule of
section 9 gives its netlist, 267.30 x 178.20 um. The goal is met.
