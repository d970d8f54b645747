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

- the 1.188 GHz part of release 1.7, four lanes, in an outline of its
  own sized by the floorplan rule, with release 1.2's pin edges and order;
- the 1.25 GHz grade of release 1.3, four lanes, in release 1.2's slot of
  the encoder core;
- the two-lane derivative of release 1.5 (`ame_2lane`), half the part's
  throughput at the same clocks, in a smaller L of its own.

![Routed layout of the 1.188 GHz part, release 1.7](doc/layout.png)

The pictures of the other layouts are in their release notes
(`doc/release_1.3.rst`, `doc/release_1.5.rst`, `doc/release_1.6.rst`).

## Release 1.7

Release 1.7 changes four units of the 1.188 GHz part for area and lays
it out again from synthesis on. Its routed standard-cell area is 9,573.1
um2, 17.7% under release 1.4's 11,634.7 um2 and 13.3% under release
1.6's 11,042.1 um2 (R72), so the area goal of at most 10,470 um2
(specification, section 14) is met. The candidates were estimated before
any RTL (R69) and four were taken (R70):

- in a stall each window macro reads its last address again from a
  17-flop copy a lane, in place of 240 hold flops a lane;
- the rate is computed one code length a cycle in a 24-cycle schedule;
- the vertical filter's column store rings are aligned to the subblock
  and read through four-way selects;
- one reference write register set serves all lanes.

Function, ports, descriptor and result packing and the register map are
unchanged and bit-exact against the locked model; the step stays 166
cycles and the loop nine. Logic power on the workload fell to 23.42 mW
(25.05 in release 1.6) and total power to 96.74 mW (R72). The smaller
netlist sizes a 2.96% smaller outline by the rule (267.30 x 178.20 um),
which the part takes;
its pins keep release 1.2's edges, order, layers and shapes and slide
along their edges. The release note is `doc/release_1.7.rst`;
integration notes section 13 serves the core's owner. Release 1.7 is
signed off: its whole run (R72) and its release bars (R73) are SIGNOFF
PASS on a clean clone of commit c1f8492, with every own check passing.

Release 1.6 stays buildable by `make release-1.6`, its DEF byte-equal to
R65's. The two-lane derivative of release 1.5 and the 1.25 GHz grade of
release 1.3 are unchanged; each is made in a checkout of its release
commit, so the RTL and flow of this tree do not reach them. The part
carries release 1.7's RTL, the derivative release 1.4's at two lanes
(c9154f5) and the grade release 1.2's (997ada4); CI builds and checks all
three (`make ci`).

## Targets and results

Each figure names its run and commit. Release 1.7's layout is that of
R72 (commit c1f8492); the grade's is R36 and R46 on 997ada4; the
derivative's is R57 on c9154f5. Release 1.6's figures are in
`doc/release_1.6.rst` (R65, commit 5d7c7d4).
Timing rests on the fakeram macros' typical-only views, so it is an
estimate where a path touches a macro. Power and IR drop count each
macro with its Liberty power plus the power that the specification
assumes (5 mW for a 256x128 macro, 3 mW for the 256x64).

| Target | Specification | 1.188 GHz part, release 1.7 | 1.25 GHz grade, release 1.3 | Two-lane derivative, release 1.5 |
|---|---|---|---|---|
| Compute clock, SS 0.63 V 100 C, 5% OCV | 842 ps (800 ps for the grade); setup uncertainty 25 ps | worst setup slack +15.9 ps over both modes at SS, TT and FF (R72) | +20.4 ps (R36, R46) | +24.1 ps (R57) |
| Fabric clock | 2.0 ns, asynchronous | met in both modes (R72) | met (R36, R46) | met (R57) |
| Hold at FF | 8 ps uncertainty | +10.1 ps (R72) | +7.4 ps (R36, R46) | +8.1 ps (R57) |
| Clock skew (own script) | at most 80 ps | clk 32.5 ps at SS, 26.1 at FF; hclk 5.1 and 4.8 (R72) | clk 35.2 and 21.1 ps; hclk 5.0 and 4.5 (R36) | clk 22.3 ps at SS, 14.2 at FF; hclk 2.9 and 5.0 (R57) |
| Port budgets | 295, 380, 420 ps and 1.0 ns | sign-off `sdc`, `slack` and port skew pass (R72) | pass (R36) | pass (R57) |
| Step of a 16x16 CU | at most 176 cycles scaled to four lanes | 166 cycles, unchanged (R72) | 166 (R46) | 310 cycles at two lanes, 155 scaled (R57) |
| Corner-to-corner loop | at most 10 cycles | 9 (R72) | 9 | 9 (R57) |
| Standard-cell area | at most 10,470 um2, 10% under release 1.4's 11,634.7 | 9,573.1 um2, 17.7% under release 1.4, 13.3% under release 1.6 (R72) | 10,801 um2 (R36) | 6,584.6 um2 (R57) |
| Cells | ceiling 100,000 (60,000 for the derivative) | 52,736 synthesized (7,976.1 um2), 62,140 routed (R72) | 60,370 and 72,764 (R36) | 36,173 synthesized, 43,919 placed (R57) |
| Spare cells | 1% of the cells, every register within 40 um of a cluster | 624 in 39 clusters, farthest 28.4 um (R72) | 736 in 46, all free (R36) | 448 in 28 clusters, farthest 31.8 um (R57) |
| Outline | part and grade at most 49,100 um2; derivative sized at 54%, at most 28,220 um2 | 267.30 x 178.20 um, 47,633 um2, sized by the rule, 2.96% under release 1.2's slot (R72) | 49,087 um2 (R36) | 205.74 x 137.16 um, 28,219 um2, L 23,089 um2 (R57) |
| Starting utilization | 54% of the L | 53.65%, sized from the netlist (R72) | 54.08% of the given outline (R36) | 53.79%, sized from the netlist (R57) |
| SLVT share | at most 35% | 31.5% (R72) | 28.9% (R36) | 29.2% (R57) |
| Static IR drop | at most 3% per rail | VDD 2.18%, VSS 2.17% (R72) | 2.52% and 2.39% (R36, R46) | VDD 2.26%, VSS 2.35% (R57) |
| Signal layers, LVS, routing | M1 to M7; clean | pass (R72) | pass (R36, R46) | pass (R57) |
| DRC | no class beyond a stock block's, windows covered | clean on every draw; 285 of 406 windows, 70.2% (R74) | clean; 277 of 444 (R40) | clean on every draw; 174 of 246 windows, 70.7% (R61) |
| Power on the workload | logic at most 26.80 mW for the part, total not above release 1.4's 99.15 mW; none for the derivative | 96.74 mW, of which 23.42 mW logic; release 1.4 took 99.15 (R72) | 105.8 mW (R36, R46) | 54.88 mW, of which 15.05 mW logic (R57) |
| Scan | 16 chains, full scan | 16 chains shift; chains 4, 9, 14 and 15 invert (R72) | 16 chains (R36) | 16 chains shift on the routed netlist (R57) |
| Equivalence | routed netlist equal to the RTL | proved (R72) | proved (R36, R46) | proved (R57) |
| Mutants (design bench) | 85% of 30 and 70% of 20 in control at a release | draw 171: 30 of 30 and 20 of 20; 27 and 18 by the design bench alone (R72, R75) | draw 53: 29 of 30, 18 of 20 (R46) | draw 115: 29 of 30, 15 of 20 (R57) |
| Sign-off | SIGNOFF PASS, whole and release bars | PASS (R72), release bars PASS (R73) | PASS (R46), release bars PASS (R49) | PASS (R57), release bars PASS (R59) |

### Closed in release 1.7

- The area goal: 9,573.1 um2 against at most 10,470 (R72), after
  candidates estimated before any RTL (R69) and four architecture
  changes measured alone and merged (R70).
- Each change in the specification first, with a review of the changed
  specification alone whose eleven findings were fixed in the text and
  covered (design review, section 6).
- Changed and new clock gates under the gating rules, each rule with a
  planted fault; stalls of one and forty cycles and stalls in the first
  cycle after each reset forced into running jobs and judged against the
  model (`make gating-check`).
- The outline by the rule, 2.96% smaller than release 1.2's slot, with
  the pins' edges and order kept; the floorplan check's hub strip held
  after R71 failed it by 0.1 um.
- Draw 171's two survivors stopped by new jobs of the gating bench, both
  planted (R75).
- `make release-1.6` rebuilds release 1.6 byte-equal to R65.

### Open and weak

- DRC windows never drawn: 121 of release 1.7's 406 (R74), 72 of the
  derivative's 246 (R61), listed in `runs/`.
- Mutants: sign-off's mutation check flattens the design, so gating
  bench rules that read internal registers do not bind there, and the
  rate unit's rules stand in through `make gating-check`
  (`signoff/pending`, a `tool:` row); the default draw's control
  survivor 108 is the planted `pulse_shift_idle` in another lane (R73).
  The default draws' survivor in the compare unit's cost gate stays
  argued equivalent (R21, R62).
- Sign-off's RTL comparison rests 685 of 9,890 registers, in the filters'
  arithmetic, on random runs; the project's own equivalence check proves
  the routed netlist equal to the RTL.
- The RTL of this tree was not simulated at two lanes; the derivative is
  made from release 1.5's RTL.
- The forced stalls of the gating bench bind only where the hierarchy is
  kept, and the fabric-reset stall is aligned by the bench's own copy of
  the synchronizer.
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
| `doc/integration.rst` | hand-off views, pins, clocks, resets, budgets, power, scan, spares, the grade, release 1.4, the two-lane derivative, releases 1.6 and 1.7 |
| `doc/release_1.7.rst` to `doc/release_1.0.rst` | each release: the change, sources, runs, what was checked and what was not, how to build each part |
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
| `make release-1.6` | release 1.6's layout of the part from commit 5d7c7d4 in `build/release-1.6/`, final DEF byte-equal to R65's |
| `make release-1.4` | release 1.4's layout of the part from commit b1e6a65 in `build/release-1.4/`, final DEF byte-equal to the released one |
| `make release-1.2` | release 1.2's layout from commit 54798fc, for the part's `[frozen]` table |
| `make drc-union DRC_RUNS="NAME=FOLDER ..."` | the DRC windows that sign-off runs drew, with `DRC_EARLIER` an earlier listing |
| `make area-table AREA_SOURCE=FILE` | standard-cell area of a DEF or flat netlist by unit and class, as sign-off counts it |
| `make lane-share LEVEL=ame_2lane` | the derivative's lanes held to 80% of their cells inside their budgets (fails, a listed miss) |
| `make maps` | placement density and estimated congestion of the placed layout |

Open items stand in `signoff/pending` with their figures and causes:
the gating bench's rules that sign-off's flattened mutation check cannot
bind (a `tool:` row, with `make gating-check` standing in), and the
derivative's lane share. Neither item fails a check of the part, whose
whole run and release bars are SIGNOFF PASS (R72, R73).
