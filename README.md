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

## Release 1.2

Release 1.2 is release 1.1's routed layout with one change of the
register port's function, made on metal alone: a write to a read-only
register now gets the two-cycle ERROR response, and STATUS bit 7
(BUS_ERROR) records every ERROR response (interface specification,
sections 7.1 and 7.2). It is built from commit 54798fc. `make signoff`
rebuilds release 1.1 from its own commit (`make release-1.1`), and the
stage `eco` (`eco/eco.tcl`, `eco/patch.tcl`) rewires 14 spare cells and
routes only the 30 nets that change, holding every other wire. A clean
checkout of 54798fc passed the whole sign-off with `make signoff` (run
R28, with a new draw of mutants and DRC windows) and the release bars
with `signoff run signoff/ame.toml --release` on the same database (run
R29), with nothing open in `signoff/pending`. `[frozen]` holds the layout
to release 1.1's database with its base layers: no cell or fill changed,
and only the masks M2 to M7 and V1 to V6 differ (`make gds-diff`). The
release note, `doc/release_1.2.rst`, lists what changed, what was checked
and what was not, and how to rebuild all three releases. The views that
the encoder core reads without the flow are committed in `views/`, and
integration notes section 8 tells the owner how to take the new GDS into
the four instances. Later commits add records, documents and bench tests
(0dc79f0), and change nothing that the layout is built from.

Release 1.1 is built from commit 934d962 (`doc/release_1.1.rst`, runs R23
to R25) and release 1.0 from commit 2d7c19b (`doc/release_1.0.rst`, runs
R18 and R19). `make release-1.1` and `make release-1.0` export those
commits into `build/release-1.1/` and `build/release-1.0/` and build their
layouts and views there.

## Targets and results

The following table gives the specification's targets against the
measured results, with the run and the commit of the sources that made
each figure. All timing figures rest on the fakeram macros' typical-only
views derated by 10%, so they are estimates where a path touches a macro,
and power and IR drop take the macros at the power that the specification
assumes.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Compute clock, SS 0.63 V 100 C, 5% OCV | 842 ps, setup uncertainty 25 ps | worst setup slack +17.8 ps over both modes at SS, TT and FF | R28, 54798fc |
| Fabric clock | 2.0 ns, asynchronous | met in both modes; the register port's worst path ends at `hreadyout` with 482.6 ps | R28, R26, 54798fc |
| Hold at FF | 8 ps uncertainty | worst hold slack +7.8 ps | R28, 54798fc |
| Clock skew | at most 80 ps | clk 23.3 ps at SS, 14.4 ps at FF; hclk 20.5 ps at SS, 10.4 ps at FF, with the BUS_ERROR flop as a new sink | R28, 54798fc |
| Port budgets | 295, 380, 420 ps and 1.0 ns | sign-off `sdc` and `slack` pass; views within 3 ps of flat timing, or on the safe side within 10 ps, but the `src_valid` hold | R28, 54798fc |
| Step of a 16x16 CU | at most 176 cycles at four lanes | 166 cycles, `LANES` = 4 | R28, 54798fc |
| Corner-to-corner loop | at most 10 cycles | 9 clk edges in every lane and step (`make loop-check`) | R28, 54798fc |
| Cells | about 50,000; ceiling 100,000 | 59,592 synthesized, 70,890 placed with 765 spare and tie cells, 14 of the spares in use | R28, 54798fc |
| Spare cells | 1% of the cells, every register within 40 um of a cluster | 720 spares and 45 ties in 45 clusters, farthest register 35.8 um; 706 free after release 1.2 | R20, R28, 54798fc |
| Outline | at most 49,100 um2 | 271.35 x 180.90 um, 49,087 um2 | R28, 54798fc |
| SLVT share | at most 35% | 26.8% of placed cells | R28, 54798fc |
| Starting utilization | 54% of the L | 53.64% | R06, c287af3 |
| Signal layers | M1 to M7, grid on M8 and M9 | routing check passes | R28, 54798fc |
| Static IR drop | at most 3% per rail | VDD 2.58%, VSS 2.50% | R28, 54798fc |
| DRC | no class beyond a stock block's | 0 on every draw; 18 draws of release 1.2 cover all 22 windows that hold a changed wire, and 308 of the 444 windows that hold layout (69.4%) | R28 to R30, 54798fc |
| LVS, routing, antennas | clean | pass; the kit has no antenna rules | R28, 54798fc |
| Frozen against release 1.1 | metal only | ports, placement, base layers, pins, pin order, outline and clock tree pass, with the BUS_ERROR flop as the clock tree's one change; 30 nets rerouted | R28, 54798fc |
| Power (workload) | -- | 103.1 mW, an estimate | R28, 54798fc |
| Scan | 16 chains, full scan | 16 chains shift on the routed netlist; the spares, the BUS_ERROR flop among them, stand outside the chains | R28, 54798fc |
| Mutants | 26 of 30, 14 of 20 in control | default draw 29 of 30 and 20 of 20 (28 and 20 by the design's bench); draw 24: 29 of 30 and 18 of 20 (26 and 13 by the design's bench), before the window macro rule; draw 27: 27 of 30 and 18 of 20 (17 in control by the design's bench), 20 of 20 with the tests of 0dc79f0 | R27, R28, 54798fc; 0dc79f0 |

The RTL was frozen at commit 697a24e. It changed once since, at fbe3122,
for the specification change of release 1.2, and only in the register
block. Every figure above comes from the RTL of fbe3122.

### Closed

- Release 1.2: the specification change of the register port is in the
  interface specification and the RTL, stated by register-port cases of
  the design bench that fail on release 1.1's RTL and routed netlist
  (`make regs-routed`), and made on the spares of release 1.1 with every
  other wire and every cell held (R26). The equivalence proof of the
  routed netlist against the RTL passes, and so do sign-off's `equiv`
  and `rtl`.
- The two draw-7 survivors of release 1.1 without an assertion (lane 0's
  width code at the walk's start, the hold count from a power-up state)
  each have a gating bench rule with a planted fault, and the three
  survivors of draw 24 fail the new window macro rule (R27).
- Spare cells: a stage adds them into the gaps of the routed 1.0 database,
  `check-spares` holds them to the specification with a planted fault
  (R20, R24).
- Outline: the die is under the locked goal on its area (R12).
- Supply margin: the feed points of both rails share columns, which took
  VSS from 2.92% to 2.50% and left VDD at 2.58% (R13). The feed points are
  a requirement on the core's grid, with the core's share of the 3%, in
  the integration notes, section 5.
- The `src_valid` hold arc: the timing-model writer takes pins of one gate
  that carry one signal as switching together, and flat timing does not
  (R20, `tools/README.rst`).
- Own checks: each is judged by the sign-off command as a `[[fault]]`
  entry (nineteen in all, `faults` passes) and in `make check-faults`.
  `gds-diff` was seen failing on a well box, a moved cell and a cut-off
  file (R26).
- Hand-off: views from the signed-off database, each checked as its user
  would read it, and held equal to the committed copies by `rebuilt`.

### Open and weak

- DRC is judged on a sample of 107 of the die's 532 windows a draw, drawn
  by the signal wires in each. Eighteen draws of release 1.2 cover every
  window that holds a changed wire and 308 of the 444 that hold layout;
  the other 136 were never drawn on release 1.2 and are unchecked
  (`runs/r30_drc_windows.txt`, R30).
- The proof of the from-scratch placement of the 1.2 RTL, which CI builds
  for its placement checks, ended undecided after 1748 s (R26). That
  netlist passes the register and smoke tests in the simulator, and CI
  proves the released netlist instead.
- The BUS_ERROR flop is a spare outside the scan chains, since a
  metal-only change cannot reorder them: its stuck-at faults and those of
  its next-state gates are not tested by scan.
- Mutants: the survivors of draws 5, 6, 7 and 27 and the default draw
  that are argued equivalent still count (R21, R23, R26 record section
  5); each that breaks a rule of the specification inside the block has a
  gating bench assertion seen to fail on a planted fault. Draw 27 keeps
  three (lane 3's hold bit, the source store's last flag, bit 23 of the
  winning cost's reset value). The proof of the stall at
  the cost register ended undecided, since the equivalence tool's job file
  takes no assumption (`make cost-proof`, R21). A same-cycle set and clear
  of BUS_ERROR cannot happen from the port, so its rule is stated but not
  exercised. The release bars count the design's bench alone.
- The gating bench runs on RTL only (its cell probe also on the mutants'
  netlist), and two gated groups never load outside reset in it (R14).
- A transfer placed while `hresetn` is low, which no AHB-Lite master
  does, holds `hreadyout` low for up to three cycles inside the reset.
- The timing views' clock-to-output arcs leave the 5% derate to the level
  that reads them.
- The GDS carries the stream's dates, so a rebuilt GDS equals the last one
  in geometry (its DEF is byte-equal) but not byte for byte.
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
| `doc/integration.rst` | hand-off views, pins, clocks, resets, budgets, feed points and power share, scan, four instances, spares and the metal-only change of 1.2 |
| `doc/release_1.2.rst` | release 1.2: the change, sources, runs, what was checked and what was not, how to rebuild all three releases |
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
| `make ci` | the test command: bench, coverage and mutants by `signoff`, placement of the RTL from scratch, integration gate, floorplan check, four-state reset, corner-to-corner loop, gating bench, scan shift, SLVT share, planted faults of the own checks, early sign-off, then release 1.1 rebuilt with the change of 1.2, its equivalence proof, and the register test on the routed netlists |
| `make place` | synthesis to detailed placement of the current RTL from scratch, with `build/ame/layout.png` |
| `make route` | clock tree, routing, ECO, spare cells and GDS of the same, which is not the release |
| `make layout` | the released layout: release 1.1 rebuilt from its commit and the metal-only change, in `build/eco/` |
| `make gds-diff` | the GDS of release 1.2 against release 1.1's, layer by layer; fails unless only metal and vias differ |
| `make regs-routed` | the register test on release 1.2's routed netlist (passes) and on release 1.1's (must fail) |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of both modes, the scan chain description and the spare list in `build/eco/handoff/` |
| `make views` | the LEF, Liberty, SDC, scan chain description and spare list copied into the committed `views/` |
| `make check-spares` | the spare clusters of the final layout against the specification, section 10 |
| `make drc-union DRC_RUNS="NAME=FOLDER ..."` | the DRC windows that the listed sign-off runs drew, their markers and the windows never drawn |
| `make release-1.1` | release 1.1's layout and views, built from its commit |
| `make release-1.0` | release 1.0's layout and views, built from its commit |
| `make handoff-check` | the hand-off views against the routed layout: abstract, port timing of each view, netlist equality, proof and timing, SDC |
| `make handoff-faults` | each hand-off check stopped by a planted fault |
| `make gating-check` | the gating bench: every clock gate against the gating rule, and the stall against the one-job rule |
| `make check-faults` | each own check stopped by its planted fault |
| `make signoff` | release 1.1 rebuilt, the change of 1.2, the synthesized netlist and the hand-off views from a clean checkout, then `signoff run signoff/ame.toml` and the project's own checks (`SIGNOFF_ARGS="--record --seed N"` renews `runs/signoff.csv` with a new draw) |

An open item would stand in `signoff/pending` with its figure and cause;
none is open after R28 and R29. The tools and their versions are listed in
`tools/README.rst`.
