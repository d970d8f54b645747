# Moulins-AME

Moulins-AME (`ame`) is the affine control-point motion refinement unit of a
VVC encoder core. For each affine CU of 8x8 to 32x32 luma samples it refines
two or three control-point motion vectors at 1/16 sample, one corner a step,
by the cost of the four cross-pattern neighbours: 6-tap affine
interpolation, 4x4 Hadamard SATD and an exp-Golomb rate term. Candidate
lanes, each with two 256x128 window macros, run in lock step beside a
256x64 source macro, a sequencer, a minimum network and an AHB-Lite
register block. The block is closed flat on ASAP7 in an L-shaped outline.
Two parts are released:

- the 1.188 GHz part and the 1.25 GHz grade of release 1.8: one layout of
  release 1.7's RTL, closed at the grade's 800 ps, one GDS and one cell
  `ame`, signed off twice, at 842 ps (`signoff/ame.toml`) and at 800 ps
  (`signoff/ame_1250.toml`);
- the two-lane derivative of release 1.5 (`ame_2lane`), half the part's
  throughput at the same clocks, in a smaller L of its own.

Earlier layouts stay buildable from their commits (`make release-1.7`,
`release-1.6`, `release-1.4`, `release-1.3`, `release-1.2`), each in a
checkout of its own.

![Routed layout of release 1.8, the part and the grade](doc/layout.png)

The pictures of the earlier layouts are in their release notes
(`doc/release_1.3.rst`, `doc/release_1.5.rst`, `doc/release_1.6.rst`,
`doc/release_1.7.rst`).

## Release 1.8

Release 1.8 lays release 1.7's RTL out once, against the grade's 800 ps,
and signs that one layout off as both parts. Release 1.7's layout missed
800 ps by 26.1 ps at SS on 436 endpoints, in every lane's datapath alike
(R76), so the flow's target moved to 800 ps: synthesis and every repair
take the grade's constraints, and synthesis prices leakage higher, which
kept its SLVT share at 23.4% where the default gave 37.7%. The first
layout in release 1.7's outline met every figure of both configurations
(R77), so no further attempt was made. Against release 1.7, the routed
standard-cell area grew 2.3% to 9,796.5 um2, the SLVT share from 31.5
to 31.7%, and the logic power at 842 ps from 23.42 to 23.73 mW. The
outline, pins and abstract are release 1.7's. The release note is
`doc/release_1.8.rst`; integration notes section 14 serves the core's
owner.

Function, ports, descriptor and result packing and the register map are
unchanged and bit-exact against the locked model; the step stays 166
cycles and the loop nine. The part and the grade carry release 1.7's RTL,
the derivative release 1.4's at two lanes (c9154f5). CI builds and checks
the one layout in both configurations and the derivative (`make ci`): on
a clean clone of e4aa577 with an empty HOME, alone on an idle machine,
29 of 29 steps passed in 11 min 56 s.

Release 1.8 is signed off in both configurations: on clean clones of
commit 9e889cd the whole runs R80 (part) and R81 (grade) and the release
bars R82 and R83 are SIGNOFF PASS, with every own check passing.

## Targets and results

Each figure names its run and commit. Release 1.8's layout is that of
R80 and R81 (commit 9e889cd), the derivative's that of R57 on
c9154f5. Release 1.7's figures are in `doc/release_1.7.rst` (R72, commit
c1f8492) and release 1.3's grade's in `doc/release_1.3.rst` (R36, commit
997ada4). Timing rests on the fakeram macros' typical-only views, so it
is an estimate where a path touches a macro. Power and IR drop count each
macro with its Liberty power plus the power that the specification
assumes (5 mW for a 256x128 macro, 3 mW for the 256x64).

| Target | Specification | 1.188 GHz part, release 1.8 | 1.25 GHz grade, release 1.8 | Two-lane derivative, release 1.5 |
|---|---|---|---|---|
| Compute clock, SS 0.63 V 100 C, 5% OCV | 842 ps (800 ps for the grade); setup uncertainty 25 ps | worst setup slack +52.0 ps over both modes at SS, TT and FF (R80) | +10.0 ps at 800 ps (R81) | +24.1 ps (R57) |
| Fabric clock | 2.0 ns, asynchronous | met in both modes (R80) | met (R81) | met (R57) |
| Hold at FF | 8 ps uncertainty | +5.6 ps (R80) | +5.6 ps (R81) | +8.1 ps (R57) |
| Clock skew (own script) | at most 80 ps | clk 29.5 ps at SS, 18.8 at FF; hclk 7.3 and 5.7 (R80) | the same layout and tree (R81) | clk 22.3 ps at SS, 14.2 at FF; hclk 2.9 and 5.0 (R57) |
| Port budgets | 295, 380, 420 ps and 1.0 ns | sign-off `sdc`, `slack` and port skew pass (R80) | pass at 800 ps (R81) | pass (R57) |
| Step of a 16x16 CU | at most 176 cycles scaled to four lanes | 166 cycles, unchanged (R80) | 166 (R81) | 310 cycles at two lanes, 155 scaled (R57) |
| Corner-to-corner loop | at most 10 cycles | 9 (R80) | 9 | 9 (R57) |
| Standard-cell area | at most 10,470 um2 for the part | 9,796.5 um2, 2.3% over release 1.7's 9,573.1 (R80) | the same 9,796.5 um2 (R81) | 6,584.6 um2 (R57) |
| Cells | ceiling 100,000 (60,000 for the derivative) | 54,692 synthesized (8,148.3 um2), 64,015 routed (R80) | the same | 36,173 synthesized, 43,919 placed (R57) |
| Spare cells | 1% of the cells, every register within 40 um of a cluster | 640 in 40 clusters, farthest 29.4 um (R80) | the same | 448 in 28 clusters, farthest 31.8 um (R57) |
| Outline | part and grade at most 49,100 um2; derivative sized at 54%, at most 28,220 um2 | release 1.7's 267.30 x 178.20 um, 47,633 um2; the rule would give a box 0.6% larger (R77) | the same | 205.74 x 137.16 um, 28,219 um2, L 23,089 um2 (R57) |
| Starting utilization | 54% of the L | 54.12% in the kept outline (R80) | the same | 53.79%, sized from the netlist (R57) |
| SLVT share | at most 35% | 31.7% (R80) | 31.7% (R81) | 29.2% (R57) |
| Static IR drop | at most 3% per rail | VDD 1.93%, VSS 2.23% (R80) | 1.97% and 2.28% at 800 ps (R81) | VDD 2.26%, VSS 2.35% (R57) |
| Signal layers, LVS, routing | M1 to M7; clean | pass (R80) | pass (R81) | pass (R57) |
| DRC | no class beyond a stock block's, windows covered | clean on every draw; 22 draws cover 289 of 406 windows, 71.2% (R84) | the same GDS | clean on every draw; 174 of 246 windows, 70.7% (R61) |
| Power on the workload | logic at most 26.80 mW for the part, total not above release 1.4's 99.15 mW; the grade not above release 1.3's 105.8 mW | 97.08 mW, of which 23.73 mW logic (R80) | 98.42 mW at 800 ps (R81) | 54.88 mW, of which 15.05 mW logic (R57) |
| Scan | 16 chains, full scan | 16 chains shift; chains 4, 9, 14 and 15 invert (R80) | the same chains | 16 chains shift on the routed netlist (R57) |
| Equivalence | routed netlist equal to the RTL | proved (R80) | proved (R81) | proved (R57) |
| Mutants (design bench) | 85% of 30 and 70% of 20 in control at a release | draw 182: 29 of 30, 18 of 20; 27 and 17 by the design bench alone (R80) | draw 183: 30 of 30, 19 of 20; 29 and 14 (R81) | draw 115: 29 of 30, 15 of 20 (R57) |
| Sign-off | SIGNOFF PASS, whole and release bars | PASS (R80), release bars PASS (R82) | PASS (R81), release bars PASS (R83) | PASS (R57), release bars PASS (R59) |

### Closed in release 1.8

- The grade on release 1.7's RTL: one layout, one GDS, one cell `ame`
  and one set of views for both frequencies, signed off in both
  configurations (R78 to R81).
- The gap at 800 ps measured on release 1.7's layout before any change,
  by path class and unit (R76).
- The grade's own checks and gating bench are this tree's: the old
  checkout of 997ada4 no longer judges a released part.
- Two sets of views named `ame` with different outlines: release 1.3's
  `views/1250/` left the tree; each frequency has its SDC pair in
  `views/`.
- `make release-1.7` and `make release-1.3` rebuild the earlier layouts,
  DEFs byte-equal to R72's and R36's.

### Open and weak

- DRC windows never drawn: 117 of release 1.8's 406 (R84), and 72 of the derivative's 246
  (R61), listed in `runs/`.
- Mutants: sign-off's mutation check flattens the design, so gating
  bench rules that read internal registers do not bind there, and the
  rate unit's rules stand in through `make gating-check`
  (`signoff/pending`, a `tool:` row). Draw 182's control survivors 100
  and 107 (lane gates opened in a stall) are stopped there by `make
  gating-check` (R80). The register port's hold count survivors 182/29
  and 183/92 change `hreadyout` only inside the fabric reset and are
  argued, not tested (R80, R81).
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
- Hold at FF is +5.6 ps, against release 1.7's +10.1: the flow repairs
  hold to its own 5 ps margins and no step aims beyond them.
- The part's placed design in CI is not held to the SLVT share, which
  the flow sets after the clock tree; the routed layout is.
- Glitch power is not counted: activity comes from a simulation without
  cell delays.
- Timing, power and IR rest on the fakeram macros' typical-only views.
- The proofs read the scan flops as plain flops; the SE and SI pins are
  covered by the trace of every enable to `scan_en` and the scan shift
  simulation.
- Each layout needs its own scan patterns (one set serves both
  frequencies of release 1.8), and no layout's spares have carried a
  change.
- The GDS, netlist and SPEF of the hand-off are build products of `make
  handoff`, not committed (110 MB, 15 MB and 104 MB a corner); the
  other views are.
- The derivative's own checks run in its checkout, whose gating bench
  predates the rules added since.
- A transfer placed while `hresetn` is low holds `hreadyout` low for up
  to three cycles inside the reset; the crossing check holds structure
  only; the GDS carries the stream's dates.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | function, units and pipeline, memories, stall, clocks, test, timing, floorplan, spares, speed grades, power, the two-lane derivative, area |
| `doc/interface.rst` | ports, descriptor and result packing, registers, resets, ordering |
| `doc/design_review.rst` | review findings, fixes and the test or run that covers each |
| `doc/integration.rst` | hand-off views, pins, clocks, resets, budgets, power, scan, spares, release 1.3's grade, release 1.4, the two-lane derivative, releases 1.6, 1.7 and 1.8 |
| `doc/release_1.8.rst` to `doc/release_1.0.rst` | each release: the change, sources, runs, what was checked and what was not, how to build each part |
| `views/`, `views/2lane/` | committed hand-off views of release 1.8 (both frequencies; `ame_1250_*.sdc` at 800 ps) and of the derivative |
| `runs/index.rst` | every run that decided something, with its record |
| `tools/README.rst` | the tools, their versions and the step each one runs |

## Building and testing

The flow needs the machine's EDA tools: synthesis, place and route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout, and the sign-off command `signoff`, which judges the
design; only its SIGNOFF PASS signs a layout off. `build/` holds every
result; `make` rebuilds each from committed files and redoes a stage only
when the content of its inputs changes. Release 1.8's layout is made
from this tree; `GRADE=1250` names the grade's sign-off configuration of
that same layout (`make signoff GRADE=1250`). `LEVEL=ame_2lane` makes any
goal for the derivative in a checkout of release 1.5's commit c9154f5 in
`build/release-1.5/`; paths on the command line then count from the
checkout. Sign-off of the derivative runs from this tree, so that its
locked limits judge the checkout's layout.

| Command | Result |
|---|---|
| `make ci` | the test command: for the one layout and the derivative side by side, bench, coverage and mutants by `signoff` (the part's, the grade's and the derivative's configurations), placement of the RTL from scratch, floorplan check, four-state reset, loop, gating bench, scan shift, SLVT share, planted faults, early sign-off, the proof of the placement and the register and smoke tests on the placed netlist |
| `make place`, `make layout` | synthesis to detailed placement; the layout to GDS |
| `make handoff`, `make views` | GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of both modes at 842 and 800 ps, scan chains and spares; the committed copies in `views/` |
| `make signoff`, `make signoff GRADE=1250` | the layout and views, then `signoff run signoff/ame.toml` (or `ame_1250.toml`, `ame_2lane.toml` with `LEVEL=ame_2lane`) into `SIGNOFF_OUT` and the project's own checks (`SIGNOFF_ARGS="--record --seed N"` renews `runs/signoff.csv` with a new draw) |
| `make release-1.7` | release 1.7's layout of the part from commit c1f8492 in `build/release-1.7/`, final DEF byte-equal to R72's |
| `make release-1.6` | release 1.6's layout of the part from commit 5d7c7d4 in `build/release-1.6/`, final DEF byte-equal to R65's |
| `make release-1.4` | release 1.4's layout of the part from commit b1e6a65 in `build/release-1.4/`, final DEF byte-equal to the released one |
| `make release-1.3` | release 1.3's grade, release 1.2's RTL at 800 ps in release 1.2's slot, from commit 997ada4 in `build/release-1.3/`, final DEF byte-equal to R36's |
| `make release-1.2` | release 1.2's layout from commit 54798fc, for the `[frozen]` table of both configurations |
| `make drc-union DRC_RUNS="NAME=FOLDER ..."` | the DRC windows that sign-off runs drew, with `DRC_EARLIER` an earlier listing |
| `make area-table AREA_SOURCE=FILE` | standard-cell area of a DEF or flat netlist by unit and class, as sign-off counts it |
| `make lane-share LEVEL=ame_2lane` | the derivative's lanes held to 80% of their cells inside their budgets (fails, a listed miss) |
| `make maps` | placement density and estimated congestion of the placed layout |

Open items stand in `signoff/pending` with their figures and causes:
the gating bench's rules that sign-off's flattened mutation check cannot
bind (a `tool:` row, with `make gating-check` standing in), and the
derivative's lane share. Neither item fails a check of release 1.8, whose
whole runs and release bars are SIGNOFF PASS (R80 to R83).
