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

## Release 1.0

Release 1.0 is built from commit 2d7c19b. A clean checkout of it rebuilt
every stage and the hand-off views, and passed the whole sign-off with
`make signoff` (run R18, with a new draw of mutants and DRC windows) and
the release bars with `signoff run signoff/ame.toml --release` on the same
database (run R19), with nothing open in `signoff/pending`. The release
note, `doc/release_1.0.rst`, lists what was checked and what was not, and
how to rebuild every view. The views that the encoder core reads without
the flow (abstract, timing views at SS, TT and FF, constraints of both
modes and the scan chain description) are committed in `views/`.

## Targets and results

The following table gives the specification's targets against the
measured results, with the run and the commit of the sources that made
each figure. All timing figures rest on the fakeram macros' typical-only
views derated by 10%, so they are estimates where a path touches a macro,
and power and IR drop take the macros at the power that the specification
assumes.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Compute clock, SS 0.63 V 100 C, 5% OCV | 842 ps, setup uncertainty 25 ps | worst setup slack +17.8 ps over both modes at SS, TT and FF | R18, 2d7c19b |
| Fabric clock | 2.0 ns, asynchronous | met in both modes | R18, 2d7c19b |
| Hold at FF | 8 ps uncertainty | worst hold slack +7.8 ps | R18, 2d7c19b |
| Clock skew | at most 80 ps | clk 23.3 ps at SS, 14.4 ps at FF; hclk 4.7 ps | R18, 2d7c19b |
| Port budgets | 295, 380, 420 ps and 1.0 ns | sign-off `sdc` and `slack` pass; views within 0.7 ps of flat timing | R18, 2d7c19b; R15, f5272d1 |
| Step of a 16x16 CU | at most 176 cycles at four lanes | 166 cycles, `LANES` = 4 | R18, 2d7c19b |
| Corner-to-corner loop | at most 10 cycles | 9 clk edges in every lane and step (`make loop-check`) | R18, 2d7c19b |
| Cells | about 50,000; ceiling 100,000 | 58,809 synthesized, 70,125 placed | R18, 2d7c19b |
| Outline | at most 49,100 um2 | 271.35 x 180.90 um, 49,087 um2 | R12, 8017d89; R18 |
| SLVT share | at most 35% | 27.1% of placed cells | R18, 2d7c19b |
| Starting utilization | 54% of the L | 53.64% | R06, c287af3; R18 |
| Signal layers | M1 to M7, grid on M8 and M9 | routing check passes | R18, 2d7c19b |
| Static IR drop | at most 3% per rail | VDD 2.58%, VSS 2.50% | R18, 2d7c19b (R13 before and after) |
| DRC | no class beyond a stock block's | 0 on each drawn sample of 107 of 532 windows | R18, 2d7c19b (draws in `runs/index.rst`) |
| LVS, routing, antennas | clean | pass; the kit has no antenna rules | R18, 2d7c19b |
| Power (workload) | -- | 103.1 mW, an estimate | R18, 2d7c19b |
| Scan | 16 chains, full scan | 16 chains shift on the routed netlist | R18, 2d7c19b |
| Mutants | 26 of 30, 14 of 20 in control | default draw 29 of 30 and 20 of 20 (28 of 30 by the design's bench alone, as the release bars count); draw 6: 29 of 30 and 19 of 20 | R14, fc79588; R18, 2d7c19b |

The RTL is frozen at commit 697a24e: every sign-off, coverage and mutant
figure above comes from that RTL, and a later change needs a reason from a
report, a review or a failing test. None was made.

### Closed

- Outline: the die is under the locked goal on its area (R12).
- Supply margin: the feed points of both rails share columns, which took
  VSS from 2.92% to 2.50% and left VDD at 2.58% (R13). The feed points are
  a requirement on the core's grid, with the core's share of the 3%, in
  the integration notes, section 5.
- Mutants of R10: the rate register group's gate held open is caught by
  the gating bench (R14). The stall ignored at the cost register is
  equivalent in every reachable state by the argument of R14, which the
  assertion `no_stall_while_holding` checks in simulation.
- Own checks: each is judged by the sign-off command as a `[[fault]]`
  entry (eight in all, `faults` passes) and in `make check-faults`.
- Hand-off: views from the signed-off database, each checked as its user
  would read it (R15), and held equal to the committed copies by
  `rebuilt`.

### Open and weak

- DRC is judged on a sample of 107 of the die's 532 windows a draw. Six draws
  passed (the default and draws 2 to 6); the union of their windows
  was not computed, and windows outside them are unchecked.
- Mutants: the stall ignored at the cost register is counted as a survivor
  and argued equivalent, with no proof. Draw 5 left four survivors after
  the new tests (R17): lane 2's west clamp bound, whose cause is not yet
  understood, the register block's reset hold, lane 0's source copy gate
  in a stall, and a write past the source store's end. Draw 6 left two,
  not yet analysed (R18): lane 2's read hold group on the inverted clock,
  and lane 0's first-row condition of its subblock walk.
- The gating bench runs on RTL only, and two gated groups never load
  outside reset in it (R14).
- The timing views' clock-to-output arcs leave the 5% derate to the level
  that reads them, and the hold of `src_valid` is 2.5 to 6.1 ps higher
  in the views than in flat timing, on the safe side, for a reason not
  found (R15).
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
| `make route` | clock tree, routing, ECO and GDS |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of both modes and the scan chain description in `build/ame/handoff/` |
| `make views` | the LEF, Liberty, SDC and scan chain description copied into the committed `views/` |
| `make handoff-check` | the hand-off views against the routed layout: abstract, port timing of each view, netlist equality, proof and timing, SDC |
| `make handoff-faults` | each hand-off check stopped by a planted fault |
| `make gating-check` | the gating bench: every clock gate against the gating rule, and the stall against the one-job rule |
| `make check-faults` | each own check stopped by its planted fault |
| `make signoff` | every stage and the hand-off views from a clean checkout, then `signoff run signoff/ame.toml` and the project's own checks (`SIGNOFF_ARGS="--record --seed N"` renews `runs/signoff.csv` with a new draw) |

An open item would stand in `signoff/pending` with its figure and cause;
none is open after R18 and R19. The tools and their versions are listed in
`tools/README.rst`.
