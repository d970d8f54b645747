# Moulins-AME

Moulins-AME (`ame`) is the affine control-point motion refinement unit of a
VVC encoder core. For each affine CU of 8x8 to 32x32 luma samples it refines
two or three control-point motion vectors at 1/16 sample, one corner a step,
by the cost of the four cross-pattern neighbours: 6-tap affine
interpolation, 4x4 Hadamard SATD and an exp-Golomb rate term. Four candidate
lanes, each with two 256x128 window macros, run in lock step beside a
256x64 source macro, a sequencer, a minimum network and an AHB-Lite
register block. The block is closed flat on ASAP7 at 1.188 GHz in an
L-shaped outline.

![Placed and routed layout](doc/layout.png)

## Release 1.1

Release 1.1 is release 1.0's routed layout with 45 clusters of spare
cells in its gaps, so that a late change to the function can be made on
metal alone (specification, section 10). It is built from commit
934d962. A clean checkout of it rebuilt every stage and the hand-off
views, and passed the whole sign-off with `make signoff` (run R24, with a
new draw of mutants and DRC windows) and the release bars with
`signoff run signoff/ame.toml --release` on the same database (run R25),
with nothing open in `signoff/pending`. `[frozen]` holds the layout to
release 1.0's database, with the spares as the only change. The release
note, `doc/release_1.1.rst`, lists what changed, what was checked and what
was not, and how to rebuild the views of both releases. The views that
the encoder core reads without the flow (abstract, timing views at SS, TT
and FF, constraints of both modes, the scan chain description and the
spare list) are committed in `views/`.

Later commits add records, documents and one bench case (80508d9), and
change nothing that the layout is built from.

Release 1.0 is built from commit 2d7c19b (`doc/release_1.0.rst`, runs R18
and R19). `make release-1.0` exports that commit into `build/release-1.0/`
and builds its layout and views there.

## Targets and results

The following table gives the specification's targets against the
measured results, with the run and the commit of the sources that made
each figure. All timing figures rest on the fakeram macros' typical-only
views derated by 10%, so they are estimates where a path touches a macro,
and power and IR drop take the macros at the power that the specification
assumes.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Compute clock, SS 0.63 V 100 C, 5% OCV | 842 ps, setup uncertainty 25 ps | worst setup slack +17.8 ps over both modes at SS, TT and FF | R24, 934d962 |
| Fabric clock | 2.0 ns, asynchronous | met in both modes | R24, 934d962 |
| Hold at FF | 8 ps uncertainty | worst hold slack +7.8 ps | R24, 934d962 |
| Clock skew | at most 80 ps | clk 23.3 ps at SS, 14.4 ps at FF; hclk 4.7 ps | R24, 934d962 |
| Port budgets | 295, 380, 420 ps and 1.0 ns | sign-off `sdc` and `slack` pass; views within 0.7 ps of flat timing but the `src_valid` hold | R24, 934d962 |
| Step of a 16x16 CU | at most 176 cycles at four lanes | 166 cycles, `LANES` = 4 | R24, 934d962 |
| Corner-to-corner loop | at most 10 cycles | 9 clk edges in every lane and step (`make loop-check`) | R24, 934d962 |
| Cells | about 50,000; ceiling 100,000 | 58,809 synthesized, 70,125 placed, with 765 spare and tie cells 70,890 | R24, 934d962 |
| Spare cells | 1% of the cells, every register within 40 um of a cluster | 720 spares and 45 ties in 45 clusters, farthest register 35.8 um; 97.1 um2, 0.8 uW | R20, R24, 934d962 |
| Outline | at most 49,100 um2 | 271.35 x 180.90 um, 49,087 um2 | R24, 934d962 |
| SLVT share | at most 35% | 26.8% of placed cells | R24, 934d962 |
| Starting utilization | 54% of the L | 53.64% | R06, c287af3; R24 |
| Signal layers | M1 to M7, grid on M8 and M9 | routing check passes | R24, 934d962 |
| Static IR drop | at most 3% per rail | VDD 2.58%, VSS 2.50% | R24, 934d962 (R13 before and after) |
| DRC | no class beyond a stock block's | 0 on every draw; the default draw and draws 7 to 21 together cover 304 of the 444 windows that hold layout (68.5%) | R22, R24, 934d962 |
| LVS, routing, antennas | clean | pass; the kit has no antenna rules | R24, 934d962 |
| Frozen against release 1.0 | only the spares change | ports, netlist, logic, clock tree, placement, pins, pin order and outline pass | R24, 934d962 |
| Power (workload) | -- | 103.1 mW, an estimate | R24, 934d962 |
| Scan | 16 chains, full scan | 16 chains shift on the routed netlist; spare flops stand outside the chains | R24, 934d962 |
| Mutants | 26 of 30, 14 of 20 in control | draw 7: 26 of 30 and 18 of 20, all by the design's bench (R24), 27 of 30 with the case of 80508d9; default draw 29 of 30 and 20 of 20 (28 of 30 by the design's bench alone); draw 5: 28 of 30, draw 6: 30 of 30 (R21) | R21; R24, 934d962 |

The RTL is frozen at commit 697a24e: every sign-off, coverage and mutant
figure above comes from that RTL, and a later change needs a reason from a
report, a review or a failing test. None was made.

### Closed

- Spare cells: a stage adds them into the gaps of the routed 1.0 database,
  `check-spares` holds them to the specification with a planted fault,
  `[frozen]` holds the rest to release 1.0, and every target holds again
  (R20, R24).
- Outline: the die is under the locked goal on its area (R12).
- Supply margin: the feed points of both rails share columns, which took
  VSS from 2.92% to 2.50% and left VDD at 2.58% (R13). The feed points are
  a requirement on the core's grid, with the core's share of the 3%, in
  the integration notes, section 5.
- Mutants: lane 2's west clamp bound (draw 5) is caught by a new case,
  and lane 2's read hold gate on the inverted clock (draw 6) by the gating
  bench's edge rule (R21). The others are argued equivalent below.
- The `src_valid` hold arc: the timing-model writer takes pins of one gate
  that carry one signal as switching together, and flat timing does not
  (R20, `tools/README.rst`).
- Own checks: each is judged by the sign-off command as a `[[fault]]`
  entry (fourteen in all, `faults` passes) and in `make check-faults`.
- Hand-off: views from the signed-off database, each checked as its user
  would read it (R15, R24), and held equal to the committed copies by
  `rebuilt`.

### Open and weak

- DRC is judged on a sample of 107 of the die's 532 windows a draw, drawn
  by the signal wires in each. Sixteen draws of the 1.1 layout cover 304 of the 444 windows that hold layout. The other 140 were never drawn and are unchecked: 81 over the macros that hold no cell (a black box, the grid and M6 crossings), 34 with fill alone, and 25 with 838 logic cells, 17 of them spares. Each is listed in `runs/r22_drc_windows.txt`, and the R22 record gives why more draws were not run.
- Mutants: five survivors are argued equivalent, each with a gating bench
  assertion seen to fail on a planted fault, and still count (R21): the
  register block's reset hold (legal AHB-Lite traffic never holds a
  transfer twice), lane 0's source copy gate in a stall, a write past the
  source store's end, lane 0's first-row condition of its walk, and the
  stall at the cost register. Draw 7 (R24) left five more: lane 3's
  lower clip bound, caught by a case added after the release (80508d9),
  and four argued equivalent in the R24 record, of which lane 0's width
  code at the walk's start and the hold count from a power-up state have
  no bench assertion yet. The equivalence tool's proof of the stall at
  the cost register ended undecided, since its job file takes no assumption (`make
  cost-proof`, R21). The release bars count the design's bench alone.
- The gating bench runs on RTL only (its cell probe also on the mutants'
  netlist), and two gated groups never load outside reset in it (R14).
- The timing views' clock-to-output arcs leave the 5% derate to the level
  that reads them.
- The GDS carries the stream's dates, so a rebuilt GDS equals the last one
  in geometry (its DEF is byte-equal) but not byte for byte.
- No metal-only change has been made on the spares yet.
- The crossing check holds the structure of the register handshake, and
  a zero-delay simulation cannot show the metastability that its holding
  registers guard against.
- Timing, power and IR rest on the fakeram macros' typical-only views.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | function, units and pipeline, memories, stall, clocks, test, timing, floorplan |
| `doc/interface.rst` | ports, descriptor and result packing, registers, resets, ordering |
| `doc/design_review.rst` | review findings, fixes and the test or run that covers each |
| `doc/integration.rst` | hand-off views, pins, clocks, resets, budgets, feed points and power share, scan, four instances |
| `doc/release_1.1.rst` | release 1.1: sources, runs, what changed, what was checked and what was not, how to rebuild the views of both releases |
| `doc/release_1.0.rst` | release 1.0: sources, runs, what was checked and what was not, how to rebuild the views |
| `views/` | committed hand-off views, written by `make views` |
| `runs/index.rst` | every run that decided something, with its record |
| `tools/README.rst` | the tools, their versions and the step each one runs |

## Building and testing

The flow needs the machine's EDA tools: synthesis, place and route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout, and the sign-off command `signoff`, which judges the
design. `build/` holds every result; `make` rebuilds each from committed
files and redoes a stage only when the content of its inputs changes.

| Command | Result |
|---|---|
| `make ci` | the test command: bench, coverage and mutants by `signoff`, placement, integration gate, floorplan check, equivalence, four-state reset, corner-to-corner loop, gating bench, scan shift, SLVT share, planted faults of the own checks, early sign-off |
| `make place` | synthesis to detailed placement, with `build/ame/layout.png` |
| `make route` | clock tree, routing, ECO, spare cells and GDS |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of both modes, the scan chain description and the spare list in `build/ame/handoff/` |
| `make views` | the LEF, Liberty, SDC, scan chain description and spare list copied into the committed `views/` |
| `make check-spares` | the spare clusters of the final layout against the specification, section 10 |
| `make drc-union DRC_RUNS="NAME=FOLDER ..."` | the DRC windows that the listed sign-off runs drew, their markers and the windows never drawn |
| `make release-1.0` | release 1.0's layout and views, built from its commit |
| `make handoff-check` | the hand-off views against the routed layout: abstract, port timing of each view, netlist equality, proof and timing, SDC |
| `make handoff-faults` | each hand-off check stopped by a planted fault |
| `make gating-check` | the gating bench: every clock gate against the gating rule, and the stall against the one-job rule |
| `make check-faults` | each own check stopped by its planted fault |
| `make signoff` | every stage and the hand-off views from a clean checkout, then `signoff run signoff/ame.toml` and the project's own checks (`SIGNOFF_ARGS="--record --seed N"` renews `runs/signoff.csv` with a new draw) |

An open item would stand in `signoff/pending` with its figure and cause;
none is open after R24 and R25. The tools and their versions are listed in
`tools/README.rst`.
