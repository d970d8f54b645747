..
   ==========================================================================
   design_review.rst : review findings on the plan and their cover
   ==========================================================================

============================
Moulins-AME design review
============================

1. Scope
========

The plan was worked through by concrete cases for faults in ordinary
operation, at limits, on errors and at mode changes, and its budgets were
recomputed. Each finding that could be shown with a failing case is listed
below with the fix taken into the specification and the test or run that
covers it. Bench runs are named by their plusargs (``+test=NAME``), and each cover
entry gives its result at the run named in runs/.

2. Findings on the first plan
=============================

The findings on the first plan are listed in the following table.

==  ===========================================================================  ========  ===============================================================================  =====================================================
#   Failing case                                                                 Severity  Fix                                                                              Cover
==  ===========================================================================  ========  ===============================================================================  =====================================================
1   Window 0 closes at T, its job arrives at T+100, window 1 loads from T+1 and  high      full flag per store, set when the last word is in every lane and cleared by the  bench ``ahead``: pass (R07)
    overwrites the only store before job 0 reads it                                        owning job's last read; an illegal job waits for and frees its stores
2   res_ready low for 200 cycles while a window loads: the stall freezes the     high      every input ready is ANDed with its region's stall copy                           bench ``backpressure``: pass (R07)
    write registers, ref_ready stays high and 199 words are lost
3   The kit's macro models OR each write and start unknown, so a second window   high      own macro models with a plain write, named as the macro model                    bench ``patterns``: pass (R07)
    over the first reads back as the OR of both
4   Two 70 um lane tiles and a channel do not fit the 106 um under the notch     high      lane 3 alone under the notch, lane 2 below lane 1, box sized from synthesis      floorplan check: pass, 53.64% (R06)
5   A synchronous reset never reaches registers whose clock gate stays closed,   high      the synchronized reset is ORed into every gate enable                            ``rst_compute`` and ``make xcheck``: pass (R07)
    so the queue count survives rst_n and res_valid is high after reset
6   After rst_n alone the compute copy of CTRL is 0 while the register reads 1,  high      continuous handshake carrying the whole CTRL value and a full snapshot            ``rst_compute``, ``rst_fabric``: pass (R07)
    and job_ready stays low; hresetn alone gives the mirror case
7   A write in the first cycle after hresetn rises is dropped while the slave's  medium    the slave captures the address phase and holds hreadyout low until its reset      bench ``rst_fabric``: pass (R07)
    synchronized reset still holds its registers                                           has ended
8   With one result queued and res_ready low, a push at t-1 and an illegal job   medium    the stall is registered from the count after this cycle's push and pop           bench ``illegal``: pass (R07)
    answered at t admit a third result into the 2-entry queue
9   The cost can never exceed 2,095,338, so a 24-bit clamp is dead logic         medium    no clamp; the bound is stated and the model asserts it                           model assertion, every run: pass (R07)
10  Samples 0, 0, 1023, 1023, 0, 0 at phase 8 give 20,460, which wraps in        medium    horizontal and vertical outputs held as 16-bit signed values                     case ``edge_phase8`` in ``smoke``: pass (R07)
    14 bits and predicts 255 in place of 1023
11  A stage filled to 680 ps misses by about 80 ps once the 80 ps of skew is     medium    stages planned at 590 ps                                                         setup +25.2 ps, skew 15.0 ps (R07)
    counted
12  A lane holds about 2,500 flops and 2,700 filter partial-product bits, so     medium    cells counted at the first synthesis, LANES and the box set from the count       first synthesis: 59,712 cells (R01)
    four lanes may reach 57,000 to 79,000 cells
13  Three lanes in two passes take as long as two lanes, yet a per-pass bound    medium    the goal bounds step_cycles x lanes / 4 by 176; three lanes need a spread         ``workload``: 166 cycles, 4 lanes (R07)
    would pass them                                                                         schedule
==  ===========================================================================  ========  ===============================================================================  =====================================================

3. Findings on the revised plan
===============================

A second reading of the revised plan, and the first synthesis, gave the
cases in the following table.

==  ===========================================================================  ========  ===============================================================================  =====================================================
#   Failing case                                                                 Severity  Fix                                                                              Cover
==  ===========================================================================  ========  ===============================================================================  =====================================================
14  Windows sent back to back: the ref_last word is taken at cycle 0 and         high      the store closes in the cycle after the ref_last word is taken, and ready falls  ``ahead``, no pause between windows: pass (R07)
    reaches the macros at cycle 2, so ready stays high for two more words of               at once; the full flag for job start is still set after the write
    the next window, which overwrite row 0 of the current one
15  A CU whose motion is about -100 samples needs its undisplaced position near  high      the CU position is a 15-bit signed offset from the window origin, and the        case ``large_motion``, ``random``: pass (R07)
    x = 128, which a 7-bit field cannot hold, and shifting the vectors instead             CPMVs stay absolute
    changes the standard's sign-dependent rounding (-1599 against -1600)
16  The first AHB-Lite transfer after hresetn completes its address phase while  medium    the address phase is captured in registers without reset whenever hready is      ``rst_fabric``, fabric-driven hready: pass (R07)
    the slave is still in reset, and is then answered OKAY without effect                  high, and held in its data phase until the reset ends
17  A reset of one domain changes the crossing's data while the other domain     medium    control and snapshot travel in holding registers without reset that load only    crossings check and ``rst_both``: pass (R08)
    captures it, so a register can go metastable or take a mixed value                     when a new handshake begins
18  At 54% of the first synthesis (20,529 um2 with macros) the 3:2 box is        medium    lanes stand in columns of two stacked macros beside a hub strip on the west      floorplan check: pass (R06, R07)
    271 x 181 um, whose west arm has 176.6 um of core for two 84 um bands and              edge, lane 3 in an upright tile under the notch; macros lying east-west were
    their 10 um channel, and lowering the utilization to fit them breaks the               tried and dropped, since no wire can leave their pins (R05)
    requirement
==  ===========================================================================  ========  ===============================================================================  =====================================================

Finding 17 cannot be shown in a zero-delay simulation, which always takes
a clean old or new value. The structure is checked by the crossing check,
and the bench sweeps the reset over every cycle of a round trip to show
that the handshake recovers with the right values.

4. Findings on the gating of release 1.4
========================================

Release 1.4 changes the clock structure inside the lanes and the rate
pipeline (specification, section 5). Working the changes through the
pipeline's schedule gave the cases in the following table.

==  ============================================================  ========  ============================================================  ============================================
#   Failing case                                                  Severity  Fix                                                           Cover
==  ============================================================  ========  ============================================================  ============================================
19  A lane's pipeline gated on the walk's ``active`` alone stops  high      the pipeline runs while ``active`` or any of the 24 subblock  every bench test: pass; gating bench job
    with the last subblock's rows still in the filters, so its              pulses is set, which spans a subblock from address phase 0    rule and the planted ``pipe_run_held`` (R44,
    SATD is never summed                                                    to its last sum                                               R45)
20  After a stall the read data register must take the copy held  medium    the read data gate also opens on ``stalled``, so the copy is  gating bench read hold rule in ``stalls``:
    in the first stalled cycle, but with the pipeline gated off             taken at the first edge after the stall; its kind is the      pass (R44, R45)
    it keeps its old word                                                   qualified one, since that edge may come with no job in the
                                                                            block
21  A column store slot written while the write pointer stands    high      each slot's gate opens on the pipeline run and its own        gating bench group rule on all 56 slots and
    elsewhere, or a pointer that advances without a write, puts             pointer bit, the pointers advance on the same run, and the    the planted ``slot_enable_open``; every
    rows at the wrong age and the filter reads wrong rows                   filter reads window row j at slot pointer + j, which is       bench test: pass (R44, R45)
                                                                            place 9 - j (or 5 - j) of the shift register that it
                                                                            replaces
22  The rate pipeline gated after the step start stops before     high      the window is 32 cycles: the bits settle 6 cycles after the   a window of 12 cycles failed the ``smoke``
    stage 5 has scaled all four candidates' bits, so a cost                 start and the four scaled rates at most 19 cycles later       test on 20 results (R44); gating bench rate
    takes a stale rate                                                                                                                    window rule and the planted
                                                                                                                                          ``rate_window_stuck``
==  ============================================================  ========  ============================================================  ============================================

5. Findings on the two-lane derivative
======================================

Release 1.5 adds the two-lane derivative (specification, section 13).
Working its plan through the benches, the tool flow and a first outline
gave the cases in the following table, each with the run that covers it.

==  ============================================================  ========  ============================================================  ============================================
#   Failing case                                                  Severity  Fix                                                           Cover
==  ============================================================  ========  ============================================================  ============================================
23  The gating bench fixes LANES = 4 and expects 3 x 4 + 5 = 17   high      the bench takes LANES from the package, the cost gate rule    ``make gating-check`` and ``make
    hold assertions, while two lanes bind 11; the second pass's             is generated for each pass, and lane-specific faults aim at   check-faults`` at both levels, 17 and 11
    cost gate has no rule, and three planted faults select lane             lanes that exist                                              hold assertions: pass (f68f6a1, b401306)
    3 or 2
24  A lane count set for synthesis alone gives a two-lane         high      the count comes from a file of each level, named first in     RTL bench at two lanes, FIGURE lanes 2
    netlist against a four-lane RTL                                         the level's design file, from which every tool takes its      (R51); the part's netlist and DEF
                                                                            RTL list                                                      byte-equal to release 1.4's (R51); the
                                                                                                                                          derivative's sign-off, FIGURE lanes 2 on
                                                                                                                                          its RTL and netlists: pass (R57)
25  In a 205 x 137 um L two tiles of the first plan take 115 of   high      the outer macros turn outward, with a west channel, a         global route without overflow (R51); the
    the west arm's 118 um core, so the west edge faces A0's                 channel along the notch's west edge and a shared channel      floorplan check's ``pin sides`` and ``edge
    back over 86 um and the 59 reference pins on the notch's                between the lanes                                             pins face macro pins`` (no west or
    west edge face B1's back 3.5 to 5.6 um from its halo                                                                                  notch-west pin faces a back): pass on the
                                                                                                                                          placed layout, and the planted
                                                                                                                                          ``floorplan_pin_back`` stops it
26  A 16 x 84 um tile channel holds about 940 um2 of cells at     high      each lane is budgeted its channels and its share of the band  the floorplan check's lane budget density:
    density 0.70, while a lane needs about 2,520 um2 placed                 below the row, and the control units have loose budgets       pass on the placed layout; share inside
                                                                            toward the strip under the notch                              55.4% and 34.4% against 80% (``make
                                                                                                                                          lane-share``), a listed miss; fences cost
                                                                                                                                          645 and 253 ps of setup
27  The step time and stream rate of the plan do not follow the   low       the specification gives 166 + 144 = 310 cycles for a 16x16    ``workload`` at two lanes: FIGURE
    sequencer                                                               step and four cycles per luma sample at half the pixel rate   step_cycles 310 (R51)
==  ============================================================  ========  ============================================================  ============================================

5.1 Gating bench at four lanes (23)
-----------------------------------

The gating bench set its own lane count, so at two lanes it would count
hold assertions for lanes that do not exist and leave the cost gate of
``g_pass[1]`` unchecked. Three of its planted faults select lane 3 or
lane 2, which a two-lane build does not have. The bench must read
``LANES`` from the package like every other tool, and both levels run it
with their planted faults. It now does (commits f68f6a1 and b401306). It
expects 3 x ``LANES`` + 5 hold assertions, 17 at four lanes and 11 at
two, and generates the cost gate rule of every pass. The faults aimed at
a lane plant in lane 1, which both levels have, and ``make gating-check``
and ``make check-faults`` pass at both levels.

5.2 Lane count reaching some tools (24)
---------------------------------------

A setting given on the synthesis command line alone gives a two-lane
netlist that the simulator and the equivalence proof compare with a
four-lane RTL. The lane count is therefore a file of each level, and
the Makefile takes every tool's RTL list from the level's design file
(specification, section 13.2). The part rebuilt byte-equal, which shows
that the change left it alone, and the derivative's whole sign-off read
``FIGURE lanes 2`` from its RTL bench and both netlists (R57).

5.3 Edge pins facing macro backs (25)
-------------------------------------

The first plan kept the part's upright tiles, which in the smaller L
take almost the whole west arm and turn pinless backs toward the job,
register and reference pins. Wires from those pins would then run round
the macros. In the row arrangement every window macro's pin edge faces
a channel and the backs of each lane's pair face each other, so the
reference pins on the notch's west edge face B1's pin edge and no edge
pin faces a back. The floorplan check holds the pin sides and that no
west or notch-west pin faces a macro's back, and it stops on the planted
``floorplan_pin_back``, which turns lane 1's B macro so that the
reference pins face its back. Global routing of the first layout had no
overflow (R51).

5.4 Tile channel too narrow (26)
--------------------------------

A lane's filters, transform and vector derivation do not fit in a 16 um
channel between its macros. The band below the row holds them, and each
lane is budgeted as channels plus a share of the band. The derivative's
floorplan check holds each lane's cells to the area of its budget at the
placement density of 0.70, and both lanes fit. Placement is free and put
only 55.4% (lane 0) and 34.4% (lane 1) of the lanes' cell area inside
their budgets, against the 80% that ``make lane-share`` asks, so that
check fails and is listed as a miss. Fences of the placer round the
budgets cost 645 ps of setup with the budgets as drawn and 253 ps with
tighter ones, so the layout keeps free placement (specification, section
13.6).

5.5 Step time and stream rate (27)
----------------------------------

The sequencer runs the second pass straight after the first, so a step
of nsb subblocks takes 9 nsb cycles more than at four lanes, 310 cycles
for 16x16. At half the part's throughput the derivative serves half the
pixel rate, with four cycles per luma sample. The locked goal, which
scales the step by lanes / 4, gives 155 against 176.

6. Findings on release 1.7
==========================

Release 1.7 changes four units for area (specification, sections 1, 3.4,
4 and 5). The changed specification was reviewed alone, without the RTL
or the benches, by cases of a stall in each cycle of the changed
pipelines, a reset in mid-step, scan shift, the loop and the budgets.
The findings are given in the following table. Each was then checked
against the RTL, and none needed a change of it: every fix went into the
specification, and each cover is a run of the merged design.

==  ============================================================  ========  ============================================================  ============================================
#   Failing case                                                  Severity  Fix                                                           Cover
==  ============================================================  ========  ============================================================  ============================================
28  A read at edge E meets a one-cycle stall; the specification   high      section 5 states that the macros take the ungated clock and   ``make gating-check`` run ``stalls``
    leaves the window macros no clock in a stall, so the re-read            that their enable pins stand in for a gate; the RTL already   (one-cycle and 40-cycle stalls after
    of section 4 cannot happen and the read data is unknown                 clocks them so                                                reads, results equal to the model) and the
                                                                                                                                          planted ``read_hold_bit_stuck``: pass (R70)
29  The address copy "loaded with the address registers" read as  medium    section 4 states that the copy takes the old value, the       planted ``macro_reread_current`` (reads the
    holding the advanced address: row r is lost and the last row            address that the macros read at that edge                     current address in a stall) stopped by
    stays unknown                                                                                                                         ``make check-faults`` (R70)
30  A stall right after a source row read leaves the source       medium    section 4 states the source macro's hold register, kept from  ``make gating-check`` run ``stalls``, whose
    macro's data unknown, since the re-read covers the window               every earlier release                                         forced stalls reach every stall copy, and
    macros only                                                                                                                           the planted ``source_stall_flag_stuck``
                                                                                                                                          (R70)
31  With two lanes the rate unit would read candidates 2 and 3    medium    section 3.4 states that the four candidates are the compare   not simulated at two lanes; the derivative
    from lanes that hold 0 and 1, and a second pass's step start            unit's registers and that a second pass reloads the same      is made from release 1.5's RTL (section
    would reload rates 0 and 1                                              rates from the held inputs                                    13), listed as not covered
32  The multiplier's start value and load source are not given;   medium    section 3.4's table: digit 0 adds to zero, and the rate is    gating rules on the rate window and the
    read one way, candidate 3 loads after the 24-cycle window               loaded from the sum of digit 3 at the end of cycle 11 + 4c    settled rates with the planted
                                                                                                                                          ``rate_window_stuck``,
                                                                                                                                          ``rate_load_inverted`` and
                                                                                                                                          ``rate_digit_early`` (R70)
33  The shared write register's gate takes the hub's stall copy   medium    section 4 states that all copies hold the same value in       sign-off's timing of every gate path
    far from the register; a gate that closed a cycle late would            every cycle, so the copy is a matter of placement, and that   (R71)
    write word n + 1 to word n's macro                                      sign-off times each gate's path
34  A reference write held through a stall is dropped when the    low       section 6 states that a compute reset drops such a word and   bench ``rst_compute`` (R71)
    stall ends in a compute reset                                           that the window and source are loaded again
35  Section 4 cites a job rule that section 5 did not state       low       section 5 states it: one job at a time, its result pushed     gating hold assertions with the planted
                                                                            after its last cost, so a stall never meets job data          ``start_ignores_full`` (R70)
36  Sections 3.1 and 4 disagree on where the write enables are    low       both say: in ``ame_ref_load``, one pair a lane, placed in     text only
                                                                            the lane's region
37  The bench rule compares a scaled rate with lambda times its   low       section 5: bits 23 to 15 of that product                      text only; the rule already compared
    bits                                                                                                                                  those bits
38  Sections 1 and 14 do not say what release 1.7 is or aims at   low       section 1 names the four changed units and the area goal;     text only
                                                                            section 14 gives release 1.7's figures
==  ============================================================  ========  ============================================================  ============================================

The review found the column store, the scan shift of the new registers,
the loop of nine edges and the macro re-read itself (with the copy taken
as the old value) consistent. It did not check the port budgets in
numbers or the placed distances of section 4.

7. Findings on release 1.8
==========================

Release 1.8 signs one layout off as the 1.188 GHz part and as the
1.25 GHz grade (specification, sections 1, 9 and 11). The RTL is release
1.7's, so no finding touches it. The findings below came from the gap
run R76, the first synthesis at 800 ps, and a reading of the sign-off
configurations, views, README and CI against the one-layout plan.

==  ============================================================  ========  ============================================================  ============================================
#   Failing case                                                  Severity  Fix                                                           Cover
==  ============================================================  ========  ============================================================  ============================================
39  Synthesis at 800 ps with the default price on leakage put     high      synthesis prices leakage at 0.10: 23.4% SLVT at synthesis,    the synthesis script's own SLVT check and
    37.7% of the cells on SLVT, over the specification's 35%,               31.7% after the layout's threshold recovery                   ``make check-slvt`` on the routed DEF, with
    and its own check stopped the flow                                                                                                    the planted ``slvt_share`` (R80, R81)
40  Two hand-off sets named the same cell ``ame`` with different  high      one set of views for both frequencies; release 1.3's          sign-off's ``rebuilt`` group in both
    outlines and pins (``views/`` and release 1.3's                         ``views/1250/`` leaves the tree; each frequency has its own   configurations and ``make handoff-check``
    ``views/1250/``), so a core could pair one part's abstract              SDC pair                                                      with each configuration's SDC (R80, R81)
    with the other's GDS
41  A fix to the RTL of one part did not reach the other: the     medium    one RTL and one gating bench in this tree, read by both       both whole runs read this tree's RTL and
    grade's RTL, checks and gating bench were release 1.2's,                configurations                                                gating bench (R80, R81)
    in a checkout of 997ada4
42  The grade's configuration signs off a layout laid out for     medium    the grade's configuration holds every target of its own:      the grade's whole run and release bars
    another period; a target of the grade could then be judged              the goals of its limits and release 1.3's 105.8 mW as a       (R81, R83)
    only by the part's runs                                                 power goal
43  The part's sign-off configuration still said "The layout is   low       each configuration names release 1.8's layout and how it      text only
    release 1.4"                                                            was made
44  The README listed as open the grade's old RTL and gating      low       the README's open list drops what release 1.8 closes and      text only
    bench, which release 1.8 closes                                         keeps the rest
45  Hold at FF fell from +10.1 to +5.6 ps, least into the window  low       none: hold repair works to the flow's 5 ps margins, and       sign-off's hold at FF in both
    macros; no step aims beyond the flow's margins                          sign-off passes; listed as weak                               configurations (R80, R81)
46  The gap table of R76 counts 459 missed endpoints where        low       the record takes the worst path and totals from sign-off      R76 record, section 2
    sign-off counts 436: the own session reads the platform's               and the classes from the own table, and says so
    Liberty, sign-off its own copies of the sequential cells
47  The gating bench judged a window macro's write pin in a       medium    a rule holds every window macro's write pin low in a stall,   planted ``macro_a_write_in_stall`` stopped
    stall only while the macro was enabled, so a write pin                  enabled or not (specification, section 4), and the stalls     by ``make gating-check`` and in sign-off's
    without the stall term survived draw 180                                run requires a write held over a stall at every macro         mutation draw 180 run again (R80)
48  The register port's comment says a transfer placed as the     low       none in the RTL, whose sources were under sign-off; the       release 1.8's record, section 6, and the
    fabric reset ends waits two cycles at most; a transfer                  hold count survivors of draws 182 and 183 are argued with     README's open list
    placed by the interface's rules waits one                               it
==  ============================================================  ========  ============================================================  ============================================

The findings were not reviewed by anyone who reads only the requirements
and the changed text: the specification's changes of release 1.8 touch
no RTL, and the review of a changed specification is asked for changes
of the RTL.

8. Findings on release 1.9
==========================

Release 1.9 changes the register block's crossing (specification,
section 6; interface specification, sections 7.3, 8.1 and 8.2), so the
changed plan was reviewed again by a reviewer who had no part in it and
read only the requirements and the two specifications. Findings 49 to 54
came from the design testbench's compute reset sweep, the crossing's own
bench and the derivative's first new layout; findings 55 to 62 from that
review.

==  ============================================================  ========  ============================================================  ============================================
#   Failing case                                                  Severity  Fix                                                           Cover
==  ============================================================  ========  ============================================================  ============================================
49  CTRL written 0 halfway through a compute reset: a descriptor  high      the fabric holds its request low while it sees the compute    design bench ``rst_compute`` at 842 and 800
    is taken five ``clk`` cycles after the reset, since the                 domain in reset, so the first handshake after the reset       ps, four and two lanes; the crossing bench;
    pending request carried the CTRL value held before the write            loads the current CTRL                                        planted ``request_kept_in_compute_reset``
                                                                                                                                          (R85 to R89)
50  A compute reset one or two ``clk`` edges after a take cut     high      events move into the snapshot as a set that stays in flight   design bench ``rst_compute``, 128 resets
    the acknowledge to a pulse the fabric could miss, and the               until the request falls while the acknowledge is high, and a  after illegal results; the crossing bench;
    event flags, cleared at the take, were lost (9 of 128                   take in flight sends the same set again                       planted ``events_cleared_at_take`` (R85 to
    trials)                                                                                                                               R89)
51  The design testbench excused ILLEGAL_SEEN and CLAMP_SEEN      medium    the locked bench no longer excuses them                       design bench ``rst_compute`` passes in every
    lost at a compute reset, which hid finding 50                                                                                         configuration (R87 to R89)
52  With the set kept in flight, a compute reset between the      medium    each set carries a one-bit tag, and the fabric counts only a  the crossing bench counts each bit's
    fabric's capture and the end of the handshake sends a                   set whose tag differs from the last captured; the design      reports; planted ``event_set_counted_twice``
    captured set again, so a bit cleared in between is set twice            bench cannot see a second report, since it reads the bit      (R86)
                                                                            once after the reset
53  The interface specification gave a round trip of at most 12   medium    at most eight ``hclk`` cycles (16 ns), bounds of 32 ns, and   the crossing bench's bounds: a CTRL write in
    ns where one takes up to 16 ns, and left "given", BUSY,                 the missing definitions in sections 4, 5, 7.2, 8.1 and 8.2    18.9 ns, an event in 22.0 ns (R86); text
    unlisted bits, the intake rule, an out-of-range                                                                                       otherwise
    ``ref_last``, the source length, valid around a compute
    reset, reads after a fabric reset and events at a fabric
    reset undefined
54  The derivative's new layout moved 447 of its pin shapes,      medium    the derivative copies every signal pin from release 1.5's     sign-off's ``frozen`` check (ports, pins,
    although only its register block changed                                abstract                                                      outline) against release 1.5's DEF (R89)
55  An event given just after a take, with a compute reset of 16  medium    the interface specification bounds such an event by two       the crossing bench holds every event to 32
    ``clk`` cycles at once, is reported about 45 ns after its               round trips after the compute domain leaves reset             ns after the reset's end (R86)
    result, beyond the 32 ns bound of section 7.3
56  A first synchronizer stage that resolves late adds an         low       none: the bounds at the ports keep their margin (24 ns for a  the crossing bench's random clock phases
    ``hclk`` cycle to each half of the handshake, for a round               CTRL write, 30 ns for a read's age and an event), and the 16  (R86)
    trip of up to 20 ns                                                     ns that the interface gives is the round trip of a settled
                                                                            synchronizer
57  A register read up to three ``hclk`` cycles after the         medium    section 7.2 gives the window, in which either value may be    text only
    compute domain enters or leaves reset returns the old value             read
    of CLK_RESET and the compute-side fields
58  Section 8.2 held ``hreadyout`` high throughout the fabric     medium    section 8.2 excepts the data phase of a transfer captured as  design bench ``rst_fabric`` (the access in
    reset and also low in the data phase of a transfer captured             the reset ends, and counts that phase from the rise of        the first cycle after the reset)
    as it ends                                                              ``hresetn`` to the domain's exit
59  With both resets, a read after the fabric reset could return  medium    section 8.2: a compute reset inside the fabric reset clears   text only
    the last snapshot or 0                                                  the fabric's copy, and the compute reset's ``hclk``
                                                                            synchronizer has no reset
60  The tag's reset was not stated, and a tag that took the       medium    section 6: the tag and the set in flight take only the        the crossing bench's fabric and compute
    compute reset could repeat the fabric's last tag and lose an            fabric reset, which sets the tag opposite to the fabric's     resets; planted ``event_set_counted_twice``
    event                                                                                                                                 (R86)
61  An event and a W1C of its bit in one cycle had no rule        low       section 7.3: the bit stays set                                text only
62  A CTRL write held in its data phase as the fabric reset ends  low       section 6: the copies agree within one round trip unless      text only
    completes after the first request, so the copies agree only             CTRL is written after the reset, and a write takes effect
    within two round trips                                                  within two (section 7.3)
==  ============================================================  ========  ============================================================  ============================================
