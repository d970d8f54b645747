# Moulins-AME

Moulins-AME (`ame`) is the affine control-point motion refinement unit of a
VVC encoder core. For each affine CU of 8x8 to 32x32 luma samples it refines
two or three control-point motion vectors at 1/16 sample, one corner a step,
by the cost of the four cross-pattern neighbours: 6-tap affine
interpolation, 4x4 Hadamard SATD and an exp-Golomb rate term. Candidate
lanes, each with two 256x128 window macros, run in lock step beside a
256x64 source macro, a sequencer, a minimum network and an AHB-Lite
register block. The block is closed flat on ASAP7 in an L-shaped outline.
Two parts are released, both of release 1.9:

- the 1.188 GHz part and the 1.25 GHz grade: one layout, closed at the
  grade's 800 ps, one GDS and one cell `ame`, signed off twice, at 842 ps
  (`signoff/ame.toml`) and at 800 ps (`signoff/ame_1250.toml`);
- the two-lane derivative (`ame_2lane`), half the part's throughput at
  the same clocks, in a smaller L of its own: release 1.5's RTL with
  release 1.9's register block, in release 1.5's outline and pins.

Earlier layouts stay buildable from their commits (`make release-1.8`,
`release-1.7`, `release-1.6`, `release-1.5`, `release-1.4`,
`release-1.3`, `release-1.2`), each in a checkout of its own.

![Routed layout of release 1.9, the part and the grade](doc/layout.png)

The pictures of the earlier layouts and of the derivative are in the
release notes (`doc/release_1.9.rst` for the derivative of release 1.9,
`doc/release_1.3.rst` and `doc/release_1.5.rst` to `doc/release_1.8.rst`).

## Release 1.9

Release 1.9 repairs the crossing between `hclk` and `clk` in the register
block. The design testbench's compute reset run found two faults there
(R85): a CTRL value written during a compute reset came back as the old
one after it, so a descriptor was taken although CTRL.ENABLE was 0, and
an error event of a result taken just before a compute reset was lost
in about one reset in fourteen. The fabric now holds its request low
while it sees the compute domain in reset, so the first handshake after
the reset carries the current CTRL, and error events leave the compute
domain as tagged sets only once the fabric has captured them, so that
none is lost or reported twice (specification, section 6). The repair
adds four flops, and the derivative carries the same file.

Each part was laid out again from synthesis on with the repair, in its
own outline and with its own pins: both abstracts are byte-equal to the
releases they replace. The part and the grade keep release 1.8's flow;
the derivative keeps release 1.5's flow and now copies its pins from
release 1.5's abstract, which sign-off's frozen check holds. The release
note is `doc/release_1.9.rst`; integration notes section 15 serves the
core's owner. The interface specification gives the round trip as at
most 16 ns and closes the gaps that the design review found (its
section 8).

Function, ports, descriptor and result packing and the register map are
unchanged and bit-exact against the locked model; the step stays 166
cycles and the loop nine. CI builds and checks the one layout in both
configurations and the derivative (`make ci`): on a clean clone of
83bb647 with an empty HOME, alone on an idle machine, 30 of 30 steps
passed in 18 min 52 s (21 min 43 s on 41c8c87 beside the derivative's
release run).

Release 1.9 is signed off in all three configurations: the whole runs
of the grade (R88) and the derivative (R89) and the release bars of all
three (R90, R91, R92) are SIGNOFF PASS, with every own check passing.
The part's whole run R87 failed one planted fault that the repair had
made harmless; the fault was mended (631b47e), and the part's release
bars, which run every check, passed on the mended sources.

## Targets and results

Each figure names its run and commit. Release 1.9's layouts are those of
R87 and R88 (commit ef1500c) and R89 (a0203b2, the same sources). The
release bars ran on commit ab62dc3, whose sources differ from ef1500c
by one planted fault and the gating bench's longer sources (sections 4
and 5 of the record, `runs/r85_release_1_9.rst`). Earlier releases' figures are in their release notes.
Timing rests on the fakeram macros' typical-only views, so it is an
estimate where a path touches a macro. Power and IR drop count each
macro with its Liberty power plus the power that the specification
assumes (5 mW for a 256x128 macro, 3 mW for the 256x64).

| Target | Specification | 1.188 GHz part | 1.25 GHz grade | Two-lane derivative |
|---|---|---|---|---|
| Compute clock, SS 0.63 V 100 C, 5% OCV | 842 ps (800 ps for the grade); setup uncertainty 25 ps | worst setup slack +58.9 ps over both modes at SS, TT and FF (R87) | +16.9 ps at 800 ps (R88) | +22.9 ps (R89) |
| Fabric clock | 2.0 ns, asynchronous | met in both modes (R87) | met (R88) | met (R89) |
| Hold at FF | 8 ps uncertainty | +7.2 ps (R87) | +7.2 ps (R88) | +5.0 ps (R89) |
| Clock skew (own script) | at most 80 ps | clk 31.0 ps at SS, 18.7 at FF; hclk 4.9 and 4.9 (R88) | the same layout and tree | clk 30.1 ps at SS, 17.2 at FF; hclk 8.0 and 6.7 (R89) |
| Port budgets | 295, 380, 420 ps and 1.0 ns | sign-off `sdc`, `slack` and port skew pass (R87) | pass at 800 ps (R88) | pass (R89) |
| Step of a 16x16 CU | at most 176 cycles scaled to four lanes | 166 cycles (R87) | 166 (R88) | 310 cycles at two lanes, 155 scaled (R89) |
| Corner-to-corner loop | at most 10 cycles | 9 (R87) | 9 | 9 (R89) |
| Standard-cell area | at most 10,470 um2 for the part | 9,794.3 um2 (R87) | the same | 6,551.6 um2 (R89) |
| Cells | ceiling 100,000 (60,000 for the derivative) | 54,514 synthesized (8,152.3 um2), 63,665 routed (R87) | the same | 36,102 synthesized, 43,762 routed (R89) |
| Spare cells | 1% of the cells, every register within 40 um of a cluster | 640 in 40 clusters, farthest 29.3 um (R87) | the same | 448 in 28 clusters, farthest 33.1 um (R89) |
| Outline | part and grade at most 49,100 um2; derivative sized at 54%, at most 28,220 um2 | release 1.7's 267.30 x 178.20 um, 47,633 um2 | the same | release 1.5's 205.74 x 137.16 um, 28,219 um2 |
| Starting utilization | 54% of the L | 54.13% in the kept outline (R88) | the same | 53.76% (R89) |
| SLVT share | at most 35% | 31.7% (R88) | 31.7% | 32.6% (R89) |
| Static IR drop | at most 3% per rail | VDD 2.39%, VSS 2.29% (R87) | 2.43% and 2.33% at 800 ps (R88) | VDD 2.32%, VSS 2.36% (R89) |
| Signal layers, LVS, routing | M1 to M7; clean | pass (R87) | pass (R88) | pass (R89) |
| DRC | no class beyond a stock block's, windows covered | clean on every draw; 11 draws cover 242 of 406 windows, 59.6% (R93) | the same GDS | clean on every draw; 3 draws cover 106 of 246 windows, 43.1% (R93) |
| Power on the workload | logic at most 26.80 mW for the part, total not above release 1.4's 99.15 mW; the grade not above release 1.3's 105.8 mW | 97.13 mW, of which 23.83 mW logic (R87) | 98.49 mW at 800 ps (R88) | 54.80 mW, of which 14.96 mW logic (R89) |
| Scan | 16 chains, full scan | 16 chains shift; chains 2, 4, 7, 9, 12 and 14 invert (R87) | the same chains | 16 chains shift on the routed netlist (R89) |
| Equivalence | routed netlist equal to the RTL | proved (R87) | proved (R88) | proved (R89) |
| Mutants (design bench) | 85% of 30 and 70% of 20 in control at a release | draw 187: 30 of 30, 17 of 20 (R87); default draw: 29 of 30, 19 of 20 by the design bench alone (R90) | draw 188: 28 of 30, 20 of 20 (R88); default draw: 29 of 30, 19 of 20 (R91) | draw 189: 29 of 30, 19 of 20 (R89); default draw: 28 of 30, 17 of 20, as in release 1.5 (R92) |
| Sign-off | SIGNOFF PASS, whole and release bars | R87 FAIL on one planted fault, mended in 631b47e; release bars PASS (R90) | PASS (R88), release bars PASS (R91) | PASS (R89), release bars PASS (R92) |

### Closed in release 1.9

- A CTRL value written during or just before a compute reset is the one
  that the compute domain takes after it; no descriptor is taken after
  the reset while CTRL.ENABLE is 0 (design bench `rst_compute`, R87 to
  R89).
- An error event of a result taken just before a compute reset is
  reported, exactly once (design bench `rst_compute`, 128 resets swept;
  the crossing's own bench, `make crossing-check`, counts every report).
- The design bench no longer excuses events lost at a compute reset.
- The interface specification's round trip (at most 16 ns), reads in the
  first round trip after a fabric reset, and its undefined terms; the
  integration notes' clock table is release 1.9's.
- The derivative keeps release 1.5's pins and outline, held by sign-off's
  frozen check against release 1.5's layout, rebuilt by `make
  release-1.5` (DEF byte-equal to R57's).
- Survivors of draws 187 to 189 each have a better test or a written
  argument (record R85, section 5).

### Open and weak

- DRC windows never drawn: 164 of release 1.9's 406 (R93), and 140 of
  the derivative's 246 (listed in `runs/`).
- Mutants: sign-off's mutation check flattens the design, so gating
  bench rules that read internal registers do not bind there, and the
  rate unit's rules stand in through `make gating-check`
  (`signoff/pending`, a `tool:` row). Survivors that open a gate in a
  stall (187/100, 188/2, 188/24) are stopped there by `make
  gating-check`. Survivors 187/103 (lane 3's step gate in a stall) and
  the derivative's 189/94 (a column store slot gate in a stall) change
  nothing that the block can reach, since a stall never meets a step
  start or a slot write, and are argued, not tested. The register
  port's hold count survivors of release 1.8 (182/29, 183/92) stay
  argued. The default draws' survivor in the compare unit's cost
  gate stays argued equivalent (R21, R62).
- Sign-off's RTL comparison rests 689 of 9,894 registers, in the
  filters' arithmetic, on random runs; the project's own equivalence
  check proves the routed netlist equal to the RTL.
- The RTL of this tree was not simulated at two lanes; the derivative is
  made from release 1.5's RTL with this tree's register block, which the
  design bench and the crossing bench ran at two lanes.
- The forced stalls of the gating bench bind only where the hierarchy is
  kept, and the fabric-reset stall is aligned by the bench's own copy of
  the synchronizer.
- The derivative's lanes keep their area budgets but not their places:
  `make lane-share` fails (R52; the row `lane-share` of
  `signoff/pending`).
- Hold at FF is +7.2 ps on the part and +5.0 ps on the derivative: the
  flow repairs hold to its own 5 ps margins and no step aims beyond them.
- A round trip of the crossing can take an `hclk` cycle longer where a
  synchronizer's first stage resolves late (design review, finding 56);
  the 32 ns bounds at the ports keep their margin.
- The part's placed design in CI is not held to the SLVT share, which
  the flow sets after the clock tree; the routed layout is.
- Glitch power is not counted: activity comes from a simulation without
  cell delays.
- Timing, power and IR rest on the fakeram macros' typical-only views.
- The proofs read the scan flops as plain flops; the SE and SI pins are
  covered by the trace of every enable to `scan_en` and the scan shift
  simulation.
- Each layout needs its own scan patterns (one set serves both
  frequencies of the part and the grade), and no layout's spares have
  carried a change.
- The GDS, netlist and SPEF of the hand-off are build products of `make
  handoff`, not committed; the other views are.
- The derivative's own checks run in its checkout, whose gating bench
  predates the rules added since; its register block is checked by this
  tree's crossing bench, which ran on its files by hand.
- A transfer placed while `hresetn` is low holds `hreadyout` low for up
  to three cycles inside the reset.
- Sign-off's crossings check holds the crossing's structure only; its
  behaviour rests on the design bench and the crossing bench.
- The GDS carries the stream's dates, so two builds of one layout give
  equal DEFs but not equal GDS files.
- `eco/` holds the metal-only change of release 1.2 on release 1.1's
  spare cells; it runs at commit 54798fc (`make release-1.2` rebuilds it
  there) and is not part of this tree's build or CI.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | function, units and pipeline, memories, stall, clocks, test, timing, floorplan, spares, speed grades, power, the two-lane derivative, area |
| `doc/interface.rst` | ports, descriptor and result packing, registers, resets, ordering |
| `doc/design_review.rst` | review findings, fixes and the test or run that covers each |
| `doc/integration.rst` | hand-off views, pins, clocks, resets, budgets, power, scan, spares, release 1.3's grade, release 1.4, the two-lane derivative, releases 1.6 to 1.9 |
| `doc/release_1.9.rst` to `doc/release_1.0.rst` | each release: the change, sources, runs, what was checked and what was not, how to build each part |
| `views/`, `views/2lane/` | committed hand-off views of release 1.9 (both frequencies; `ame_1250_*.sdc` at 800 ps) and of its derivative |
| `runs/index.rst` | every run that decided something, with its record |
| `tools/README.rst` | the tools, their versions and the step each one runs |

## Building and testing

The flow needs the machine's EDA tools: synthesis, place and route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout, and the sign-off command `signoff`, which judges the
design; only its SIGNOFF PASS signs a layout off. `build/` holds every
result; `make` rebuilds each from committed files and redoes a stage only
when the content of its inputs changes. Release 1.9's layout is made
from this tree; `GRADE=1250` names the grade's sign-off configuration of
that same layout (`make signoff GRADE=1250`). `LEVEL=ame_2lane` makes any
goal for the derivative in a checkout of its commit 51eeac2 in
`build/derivative/`; paths on the command line then count from the
checkout. Sign-off of the derivative runs from this tree, so that its
locked limits judge the checkout's layout.

| Command | Result |
|---|---|
| `make ci` | the test command: for the one layout and the derivative side by side, bench, coverage and mutants by `signoff` (the part's, the grade's and the derivative's configurations), placement of the RTL from scratch, floorplan check, four-state reset, loop, gating bench, the crossing bench (the part), scan shift, SLVT share, planted faults, early sign-off, the proof of the placement and the register and smoke tests on the placed netlist |
| `make place`, `make layout` | synthesis to detailed placement; the layout to GDS |
| `make handoff`, `make views` | GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of both modes at 842 and 800 ps, scan chains and spares; the committed copies in `views/` |
| `make signoff`, `make signoff GRADE=1250` | the layout and views, then `signoff run signoff/ame.toml` (or `ame_1250.toml`, `ame_2lane.toml` with `LEVEL=ame_2lane`) into `SIGNOFF_OUT` and the project's own checks (`SIGNOFF_ARGS="--record --seed N"` renews `runs/signoff.csv` with a new draw) |
| `make release-1.8` | release 1.8's layout of the part and the grade from commit 9e889cd in `build/release-1.8/`, final DEF byte-equal to R80's |
| `make release-1.7` | release 1.7's layout of the part from commit c1f8492 in `build/release-1.7/`, final DEF byte-equal to R72's |
| `make release-1.6` | release 1.6's layout of the part from commit 5d7c7d4 in `build/release-1.6/`, final DEF byte-equal to R65's |
| `make release-1.5` | release 1.5's derivative from commit c9154f5 in `build/release-1.5/`, final DEF byte-equal to R57's, for the derivative's `[frozen]` table |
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
derivative's lane share. Neither item fails a check of release 1.9,
whose release bars are SIGNOFF PASS (R90 to R92).
