# Moulins-AME

Moulins-AME (`ame`) is the affine control-point motion refinement unit of a
VVC encoder core. For each affine CU of 8x8 to 32x32 luma samples it refines
two or three control-point motion vectors at 1/16 sample, one corner a step,
by the cost of the four cross-pattern neighbours: 6-tap affine
interpolation, 4x4 Hadamard SATD and an exp-Golomb rate term. Candidate
lanes, each with two 256x128 window macros, run in lock step beside a
256x64 source macro, a sequencer, a minimum network and an AHB-Lite
register block. The block is closed flat on ASAP7 in an L-shaped outline,
in three layouts:

- the 1.188 GHz part of release 1.6, four lanes, in the slot of release
  1.2 of the encoder core;
- the 1.25 GHz grade of release 1.3, four lanes, in the same slot;
- the two-lane derivative of release 1.5 (`ame_2lane`), half the part's
  throughput at the same clocks, in a smaller L of its own.

![Routed layout of the 1.188 GHz part, release 1.6](doc/layout.png)

The pictures of the other layouts are in their release notes
(`doc/release_1.3.rst`, `doc/release_1.5.rst`).

## Release 1.6

Release 1.6 is a new layout of the 1.188 GHz part with 5.1% less
standard-cell area than release 1.4: 11,042.1 um2 against 11,634.7 um2
(R65). The target was 10% less, at most 10,470 um2 (specification,
section 14); three attempts missed it, and the miss stands in
`signoff/pending` with its cause: the 11,599 scan flops take 38% of the
area, and the filters' column store multiplexers that release 1.4's
power recovery added would need a new filter schedule. The change is in
the flow alone (R63, R64): synthesis at its longest search, shift chains
ordered by clock gate, hold repaired with the kit's delay cells at
smaller margins, and a threshold recovery that holds the SLVT share at
32%. The RTL is release 1.4's, the slot, pins and abstract are release
1.2's, and the logic power stays under release 1.4's target. Release
1.4 is rebuilt byte-equal by `make release-1.4`. The release note is
`doc/release_1.6.rst`; integration notes section 12 serves the core's
owner. Release 1.6 is not signed off: its whole run is SIGNOFF OPEN
(R65) and its release bars SIGNOFF FAIL (R66), each on the area goal
alone, with every other check passing.

The two-lane derivative of release 1.5 and the 1.25 GHz grade of
release 1.3 are unchanged. Each is made in a checkout of its release
commit, so the RTL and flow of this tree no longer reach them.

## Targets and results

Each figure names its run and commit. Release 1.6's layout is that of
R65 (commit 5d7c7d4); the grade's is R36 and R46 on 997ada4; the
derivative's is R57 on c9154f5.
Timing rests on the fakeram macros' typical-only views, so it is an
estimate where a path touches a macro. Power and IR drop count each
macro with its Liberty power plus the power that the specification
assumes (5 mW for a 256x128 macro, 3 mW for the 256x64).

| Target | Specification | 1.188 GHz part, release 1.6 | 1.25 GHz grade, release 1.3 | Two-lane derivative, release 1.5 |
|---|---|---|---|---|
| Compute clock, SS 0.63 V 100 C, 5% OCV | 842 ps (800 ps for the grade); setup uncertainty 25 ps | worst setup slack +9.0 ps over both modes at SS, TT and FF (R65) | +20.4 ps (R36, R46) | +24.1 ps (R57) |
| Fabric clock | 2.0 ns, asynchronous | met in both modes (R65) | met (R36, R46) | met (R57) |
| Hold at FF | 8 ps uncertainty | +7.0 ps (R65) | +7.4 ps (R36, R46) | +8.1 ps (R57) |
| Clock skew (own script) | at most 80 ps | clk 31.7 ps at SS, 20.8 at FF; hclk 2.2 and 4.0 (R65) | clk 35.2 and 21.1 ps; hclk 5.0 and 4.5 (R36) | clk 22.3 ps at SS, 14.2 at FF; hclk 2.9 and 5.0 (R57) |
| Port budgets | 295, 380, 420 ps and 1.0 ns | sign-off `sdc`, `slack` and port skew pass (R65) | pass (R36) | pass (R57) |
| Step of a 16x16 CU | at most 176 cycles scaled to four lanes | 166 cycles (R65) | 166 (R46) | 310 cycles at two lanes, 155 scaled (R57) |
| Corner-to-corner loop | at most 10 cycles | 9 (R65) | 9 | 9 (R57) |
| Standard-cell area | release 1.6: at most 10,470 um2, 10% under release 1.4's 11,634.7 | 11,042.1 um2, 5.1% under release 1.4; missed, listed (R65) | 10,801 um2 (R36) | 6,584.6 um2 (R57) |
| Cells | ceiling 100,000 (60,000 for the derivative) | 60,230 synthesized (9,108.6 um2), 71,442 placed (R65) | 60,370 and 72,764 (R36) | 36,173 synthesized, 43,919 placed (R57) |
| Spare cells | 1% of the cells, every register within 40 um of a cluster | 736 in 46 clusters, farthest 36.4 um (R65) | 736 in 46, all free (R36) | 448 in 28 clusters, farthest 31.8 um (R57) |
| Outline | part and grade at most 49,100 um2; derivative sized at 54%, at most 28,220 um2 | 271.35 x 180.90 um, 49,087 um2, release 1.2's slot, since the rule gives a larger box (R65) | 49,087 um2 (R36) | 205.74 x 137.16 um, 28,219 um2, L 23,089 um2 (R57) |
| Starting utilization | 54% of the L | 54.99% of the given outline (R65) | 54.08% of the given outline (R36) | 53.79%, sized from the netlist (R57) |
| SLVT share | at most 35% | 30.7% (R65) | 28.9% (R36) | 29.2% (R57) |
| Static IR drop | at most 3% per rail | VDD 2.32%, VSS 2.22% (R65) | 2.52% and 2.39% (R36, R46) | VDD 2.26%, VSS 2.35% (R57) |
| Signal layers, LVS, routing | M1 to M7; clean | pass (R65) | pass (R36, R46) | pass (R57) |
| DRC | no class beyond a stock block's, windows covered | clean on every draw; 327 of 444 windows, 73.6% (R67) | clean; 277 of 444 (R40) | clean on every draw; 174 of 246 windows, 70.7% (R61) |
| Power on the workload | logic at most 26.80 mW for the part; none for the derivative | 98.36 mW, of which 25.05 mW logic (R65) | 105.8 mW (R36, R46) | 54.88 mW, of which 15.05 mW logic (R57) |
| Scan | 16 chains, full scan | 16 chains shift; chains 7, 14 and 15 invert (R65) | 16 chains (R36) | 16 chains shift on the routed netlist (R57) |
| Equivalence | routed netlist equal to the RTL | proved (R65) | proved (R36, R46) | proved (R57) |
| Mutants (design bench) | 85% of 30 and 70% of 20 in control at a release | draw 120: 26 of 30, 18 of 20 (R65) | draw 53: 29 of 30, 18 of 20 (R46) | draw 115: 29 of 30, 15 of 20 (R57) |
| Sign-off | SIGNOFF PASS, whole and release bars | OPEN on the area goal (R65); release bars FAIL on the area goal alone (R66); not signed off | PASS (R46), release bars PASS (R49) | PASS (R57), release bars PASS (R59) |

Release 1.6's starting utilization (54.99%) is above the specification's
54% because its outline is release 1.2's slot: sized by the rule, its
netlist would take a box of 274.59 x 183.06 um, 2.4% larger
(specification, section 14).

### Closed in release 1.6

- Where the area goes: the area table by unit and class, equal to
  sign-off's figure, and its planted fault (R63).
- Three attempts at less area (R64); the best is release 1.6, 5.1% under
  release 1.4 with every other target held (R65).
- Hold at its causes: shift chains ordered by clock gate, delay cells,
  smaller margins; hold buffers fell from 653 to 281 um2.
- The SLVT share held at 32% after each repair by the threshold
  recovery.
- `make release-1.4` rebuilds release 1.4 byte-equal; the derivative is
  made from release 1.5's commit, its DEF byte-equal to R57's.
- Release 1.5's mutant survivors answered by rules, planted faults, an
  induction proof of the result queue's push and written arguments
  (R62).

### Open and weak

- The area target of release 1.6: 11,042.1 um2 against at most 10,470
  um2 (`signoff/pending`). The scan flops take 38% of the area, and the
  filters' column store multiplexers of release 1.4's power recovery
  would need a new filter schedule, which was not attempted (R64).
- DRC windows never drawn: 117 of release 1.6's 444 (R67),
  72 of the derivative's 246 (R61), listed in `runs/`.
- Mutants: sign-off's mutation check flattens the design, so gating
  bench rules that read internal registers do not bind there; survivors
  103 and 105 of the default draws stay counted (`signoff/pending`, a
  `tool:` row). Draw 120's survivors: R68.
- The derivative's lanes keep their area budgets but not their places:
  55.4% of lane 0's cells and 34.4% of lane 1's lie inside their own
  budgets, and `make lane-share` fails (R52).
- The part's placed design in CI is not held to the SLVT share, which
  the flow sets after the clock tree; the routed layout is.
- Glitch power is not counted: activity comes from a simulation without
  cell delays.
- Timing, power and IR rest on the fakeram macros' typical-only views.
- The proofs read the scan flops as plain flops; the SE and SI pins are
  covered by the trace of every enable to `scan_en` and the scan shift
  simulation.
- Each layout needs its own scan patterns, and no layout's spares have
  carried a change.
- Both parts' views name the cell `ame`; a library that holds both
  renames one (integration notes section 11).
- The grade's and the derivative's own checks run in their checkouts,
  whose gating benches predate the rules added since.
- A transfer placed while `hresetn` is low holds `hreadyout` low for up
  to three cycles inside the reset; the crossing check holds structure
  only; the GDS carries the stream's dates.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | function, units and pipeline, memories, stall, clocks, test, timing, floorplan, spares, speed grades, power, the two-lane derivative, area |
| `doc/interface.rst` | ports, descriptor and result packing, registers, resets, ordering |
| `doc/design_review.rst` | review findings, fixes and the test or run that covers each |
| `doc/integration.rst` | hand-off views, pins, clocks, resets, budgets, power, scan, spares, the grade, release 1.4, the two-lane derivative, release 1.6 |
| `doc/release_1.6.rst` to `doc/release_1.0.rst` | each release: the change, sources, runs, what was checked and what was not, how to build each part |
| `views/`, `views/1250/`, `views/2lane/` | committed hand-off views of the part, the grade and the derivative |
| `runs/index.rst` | every run that decided something, with its record |
| `tools/README.rst` | the tools, their versions and the step each one runs |

## Building and testing

The flow needs the machine's EDA tools: synthesis, place and route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout, and the sign-off command `signoff`, which judges the
design; only its SIGNOFF PASS signs a layout off. `build/` holds every
result; `make` rebuilds each from committed files and redoes a stage only
when the content of its inputs changes. The part is made from this tree.
`LEVEL=ame_2lane` makes any goal for the derivative in a checkout of
release 1.5's commit c9154f5 in `build/release-1.5/`, and `GRADE=1250`
makes it for the grade in a checkout of 997ada4 in `build/release-1.3/`.
Paths on the command line then count from the checkout. Sign-off of the
derivative runs from this tree, so that its locked limits judge the
checkout's layout.

| Command | Result |
|---|---|
| `make ci` | the test command: for the part, the derivative and the grade side by side, bench, coverage and mutants by `signoff` (part and derivative), placement of the RTL from scratch, floorplan check, four-state reset, loop, gating bench, scan shift, SLVT share, planted faults, early sign-off, the proof of the placement and the register and smoke tests on the placed netlist |
| `make place`, `make layout` | synthesis to detailed placement; the layout to GDS |
| `make handoff`, `make views` | GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of both modes, scan chains and spares; the committed copies in `views/` |
| `make signoff` | the layout and views, then `signoff run signoff/LEVEL.toml` into `SIGNOFF_OUT` and the project's own checks (`SIGNOFF_ARGS="--record --seed N"` renews `runs/signoff.csv` with a new draw) |
| `make release-1.4` | release 1.4's layout of the part from commit b1e6a65 in `build/release-1.4/`, final DEF byte-equal to the released one |
| `make release-1.2` | release 1.2's layout from commit 54798fc, for the part's `[frozen]` table |
| `make drc-union DRC_RUNS="NAME=FOLDER ..."` | the DRC windows that sign-off runs drew, with `DRC_EARLIER` an earlier listing |
| `make area-table AREA_SOURCE=FILE` | standard-cell area of a DEF or flat netlist by unit and class, as sign-off counts it |
| `make lane-share LEVEL=ame_2lane` | the derivative's lanes held to 80% of their cells inside their budgets (fails, a listed miss) |
| `make maps` | placement density and estimated congestion of the placed layout |

Open items stand in `signoff/pending` with their figures and causes: the
part's area goal (11,042.1 um2 against 10,470), the gating bench's
rules that sign-off's flattened mutation check cannot bind (a `tool:`
row, with `make gating-check` standing in), and the derivative's lane
share. The part's sign-off is therefore SIGNOFF OPEN, not PASS.
