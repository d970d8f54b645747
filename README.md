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

- the 1.188 GHz part of release 1.4, four lanes, in the slot of release
  1.2 of the encoder core;
- the 1.25 GHz grade of release 1.3, four lanes, in the same slot;
- the two-lane derivative of release 1.5 (`ame_2lane`), half the part's
  throughput at the same clocks, in a smaller L of its own.

![Routed layout of the 1.188 GHz part, release 1.4](doc/layout.png)

The pictures of the other layouts are in their release notes
(`doc/release_1.3.rst`, `doc/release_1.5.rst`).

## Release 1.5

Release 1.5 adds the two-lane derivative. It is the release 1.4 RTL with
`LANES` = 2, which each level takes from a file of its own that every tool
reads (`rtl/levels/LEVEL/ame_level_pkg.sv`, named first by the level's
design file), laid out from its own synthesis in an L sized by the
specification's rule: 205.74 x 137.16 um at 53.79% starting utilization.
Its four window macros stand upright along the north of the west arm,
each lane a pair back to back with pins outward, so that no edge pin faces
a macro's back (specification, section 13). A 16x16 step takes 310 cycles
(155 scaled to four lanes, against the bound of 176), so at 1.188 GHz it
serves half the part's pixel rate, four clock cycles per luma sample.

The 1.188 GHz part keeps release 1.4's layout: after the lane count moved
into its own file, its synthesized netlist and DEF rebuilt byte-equal to
release 1.4's (DEF SHA-256 963a4f6c). Release 1.4's open items were
worked: its DRC draws now cover 309 of its 444 layout windows (R54), and
the mutant survivors of its release bars have a rule of the gating bench
each or an argument of equivalence (R56). The release note is
`doc/release_1.5.rst`; integration notes section 11 serves the owner of
the derivative.

## Targets and results

Each figure names its run and commit. Release 1.4's layout is that of R45
(commit b1e6a65), run again whole on release 1.5's commit c9154f5 in R58;
the grade's is R36 and R46 on 997ada4; the derivative's is R57 on
c9154f5.
Timing rests on the fakeram macros' typical-only views, so it is an
estimate where a path touches a macro. Power and IR drop count each
macro with its Liberty power plus the power that the specification
assumes (5 mW for a 256x128 macro, 3 mW for the 256x64).

| Target | Specification | 1.188 GHz part, release 1.4 | 1.25 GHz grade, release 1.3 | Two-lane derivative, release 1.5 |
|---|---|---|---|---|
| Compute clock, SS 0.63 V 100 C, 5% OCV | 842 ps (800 ps for the grade); setup uncertainty 25 ps | worst setup slack +17.5 ps over both modes at SS, TT and FF (R45, R58) | +20.4 ps (R36, R46) | +24.1 ps (R57) |
| Fabric clock | 2.0 ns, asynchronous | met in both modes (R58) | met (R36, R46) | met (R57) |
| Hold at FF | 8 ps uncertainty | +5.4 ps (R58) | +7.4 ps (R36, R46) | +8.1 ps (R57) |
| Clock skew (own script) | at most 80 ps | clk 27.9 ps at SS, 16.0 at FF; hclk 5.6 and 5.8 (R45) | clk 35.2 and 21.1 ps; hclk 5.0 and 4.5 (R36) | clk 22.3 ps at SS, 14.2 at FF; hclk 2.9 and 5.0 (R57) |
| Port budgets | 295, 380, 420 ps and 1.0 ns | sign-off `sdc`, `slack` and port skew pass (R58) | pass (R36) | pass (R57) |
| Step of a 16x16 CU | at most 176 cycles scaled to four lanes | 166 cycles (R58) | 166 (R46) | 310 cycles at two lanes, 155 scaled (R57) |
| Corner-to-corner loop | at most 10 cycles | 9 (R58) | 9 | 9 (R57) |
| Cells | ceiling 100,000 (60,000 for the derivative) | 64,418 synthesized, 77,931 placed (R45) | 60,370 and 72,764 (R36) | 36,173 synthesized, 43,919 placed (R57) |
| Spare cells | 1% of the cells, every register within 40 um of a cluster | 784 in 49 clusters, farthest 35.0 um (R45) | 736 in 46, all free (R36) | 448 in 28 clusters, farthest 31.8 um (R57) |
| Outline | part and grade at most 49,100 um2; derivative sized at 54%, at most 28,220 um2 | 271.35 x 180.90 um, 49,087 um2, release 1.2's slot (R58) | 49,087 um2 (R36) | 205.74 x 137.16 um, 28,219 um2, L 23,089 um2 (R57) |
| Starting utilization | 54% of the L | 55.88% of the given outline (R45) | 54.08% of the given outline (R36) | 53.79%, sized from the netlist (R57) |
| SLVT share | at most 35% | 31.0% (R45) | 28.9% (R36) | 29.2% (R57) |
| Static IR drop | at most 3% per rail | VDD 2.24%, VSS 2.24% (R45) | 2.52% and 2.39% (R36, R46) | VDD 2.26%, VSS 2.35% (R57) |
| Signal layers, LVS, routing | M1 to M7; clean | pass (R58) | pass (R36, R46) | pass (R57) |
| DRC | no class beyond a stock block's, windows covered | clean on every draw; 309 of 444 windows (R54) | clean; 277 of 444 (R40) | clean on every draw; 174 of 246 windows, 70.7% (R61) |
| Power on the workload | logic at most 26.80 mW for release 1.4; none for the derivative | 99.15 mW, of which 25.83 mW logic (R58) | 105.8 mW (R36, R46) | 54.88 mW, of which 15.05 mW logic (R57) |
| Scan | 16 chains, full scan | 16 chains shift; chains 14 and 15 invert (R45) | 16 chains (R36) | 16 chains shift on the routed netlist (R57) |
| Equivalence | routed netlist equal to the RTL | proved (R58) | proved (R36, R46) | proved (R57) |
| Mutants (design bench) | 85% of 30 and 70% of 20 in control at a release | draw 71: 26 of 30, 18 of 20 (R58) | draw 53: 29 of 30, 18 of 20 (R46) | draw 115: 29 of 30, 15 of 20 (R57) |
| Sign-off | SIGNOFF PASS, whole and release bars | PASS (R58), release bars PASS (R60) | PASS (R46), release bars PASS (R49) | PASS (R57), release bars PASS (R59) |

Release 1.4's starting utilization (55.88%) is above the specification's
54% because its outline is release 1.2's slot, fixed, while its power
changes cost cells: 64,418 synthesized against release 1.2's 59,592.

### Closed in release 1.5

- The two-lane derivative (R51 to R61): every target of the
  specification at 842 ps, its whole sign-off (R57) and release bars
  (R59), views in `views/2lane/`, integration notes section 11.
- One lane count for every tool: the part rebuilds byte-equal, and the
  derivative's RTL bench and netlists print `FIGURE lanes 2` (R57).
- The gating bench and its planted faults at both lane counts, in CI.
- Release 1.4's DRC coverage: 309 of 444 windows, over release 1.2's 308
  (R54).
- Release 1.4's unanalysed survivors of draw 56 and survivor 110: seven
  stopped by new gating bench rules and planted, two argued equivalent
  (R56).
- The equivalence proof takes the synthesis stages as hints, which
  decided the derivative's netlists in seconds (R55).

### Open and weak

- The derivative's lanes keep their area budgets but not their places:
  55.4% of lane 0's cells and 34.4% of lane 1's lie inside their own
  budgets, and `make lane-share` fails. Placement regions that held them
  cost 645 and 253 ps of setup (R52).
- DRC windows never drawn: 72 of the derivative's 246 (R61) and 135 of
  the part's 444 (R54), listed in `runs/`.
- Mutants: sign-off's mutation check runs the gating bench on a
  flattened design, where its rules do not attach, so survivors stopped
  by the gating bench still count as survivors there. The survivors of
  R57's draw 115 and R58's draw 71 were not all analysed (run records).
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
- The grade's own checks run in its checkout of 997ada4, whose gating
  bench predates the rules added since.
- A transfer placed while `hresetn` is low holds `hreadyout` low for up
  to three cycles inside the reset; the crossing check holds structure
  only; the GDS carries the stream's dates.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | function, units and pipeline, memories, stall, clocks, test, timing, floorplan, spares, speed grades, power, the two-lane derivative |
| `doc/interface.rst` | ports, descriptor and result packing, registers, resets, ordering |
| `doc/design_review.rst` | review findings, fixes and the test or run that covers each |
| `doc/integration.rst` | hand-off views, pins, clocks, resets, budgets, power, scan, spares, the grade, release 1.4, the two-lane derivative |
| `doc/release_1.5.rst` to `doc/release_1.0.rst` | each release: the change, sources, runs, what was checked and what was not, how to build each part |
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
| `make lane-share LEVEL=ame_2lane` | the derivative's lanes held to 80% of their cells inside their budgets (fails, a listed miss) |
| `make maps` | placement density and estimated congestion of the placed layout |

An item that sign-off leaves open would stand in `signoff/pending` with
its figure and cause; none is open.
