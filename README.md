# Moulins-AME

Moulins-AME (`ame`) is the affine control-point motion refinement unit of a
VVC encoder core. For each affine CU of 8x8 to 32x32 luma samples it refines
two or three control-point motion vectors at 1/16 sample, one corner a step,
by the cost of the four cross-pattern neighbours: 6-tap affine
interpolation, 4x4 Hadamard SATD and an exp-Golomb rate term. Four candidate
lanes, each with two 256x128 window macros, run in lock step beside a
256x64 source macro, a sequencer, a minimum network and an AHB-Lite
register block. The block is closed flat on ASAP7 in an L-shaped
outline, in two parts of the same RTL: the 1.188 GHz part and, from
release 1.3, a 1.25 GHz grade that takes the same slot in the encoder
core.

| 1.188 GHz part (release 1.2) | 1.25 GHz grade (release 1.3) |
|---|---|
| ![Placed and routed layout of the 1.188 GHz part](doc/layout.png) | ![Placed and routed layout of the 1.25 GHz grade](doc/layout_1250.png) |

## Release 1.3

Release 1.3 adds the 1.25 GHz grade: a new layout of the release 1.2 RTL,
from synthesis on, with `clk` at 800 ps, in the slot of the 1.188 GHz
part. Its outline, pins and pin order are release 1.2's, held by
`[frozen]` against release 1.2's DEF, and its abstract is byte-equal to
release 1.2's (`make GRADE=1250 slot-lef`). Function, cycle counts and
every other limit are the part's (specification, section 11). The 1.188
GHz part is release 1.2, unchanged: its DEF rebuilt at the release commit
is byte-equal to release 1.2's. Both parts are built from commit
997ada4. On a clean checkout of that commit each part passed its whole
sign-off with `--record` and a new draw (grade R36, part R37) and the
release bars with `--release` (grade R38, part R39), with nothing open
in `signoff/pending`. `GRADE=1250` on make's command line builds the
grade in `build/ame_1250/` with its own constraints, settings, sign-off
configuration (`signoff/ame_1250.toml`) and views (`views/1250/`). The
release note, `doc/release_1.3.rst`, gives the grade, its runs, what was
checked and what was not, and how to build both parts; integration notes
section 9 tells the owner how to choose and take either part.

The grade met 800 ps at its first attempt, with the part's synthesis and
flow settings: the worst paths of the RTL at 800 ps (R31) were lane
datapaths within 20 ps of each other, and the repair placed SLVT on them
within the 35% limit (R32). Two probes of synthesis, a higher mapping
effort and adders without FAx1, gave no more slack at global route for
more SLVT or more area (R33). The grade's pins are copied from release
1.2's abstract, and its hand-off parasitics come from the open extractor,
whose figures equal sign-off's (R31 record, sections 2 and 5).

The proof of CI's from-scratch placement, undecided since release 1.2,
passes again: the proof's netlist copy writes the scan flops as plain
flops once every scan enable is traced to `scan_en` (R34). CI proves the
placement of both parts and the released netlist of the part, and places
the grade with its early sign-off.

## Release 1.2

Release 1.2 is release 1.1's routed layout with one change of the
register port's function, made on metal alone: a write to a read-only
register now gets the two-cycle ERROR response, and STATUS bit 7
(BUS_ERROR) records every ERROR response (interface specification,
sections 7.1 and 7.2). It was released from commit 54798fc (runs R26 to
R30, `doc/release_1.2.rst`). `make layout` rebuilds release 1.1 from its
own commit (`make release-1.1`), and the stage `eco` (`eco/eco.tcl`,
`eco/patch.tcl`) rewires 14 spare cells and routes only the 30 nets that
change, holding every other wire. `[frozen]` holds the layout to release
1.1's database with its base layers, and only the masks M2 to M7 and V1
to V6 differ (`make gds-diff`). Integration notes section 8 tells the
owner how to take the new GDS into the four instances.

Release 1.1 is built from commit 934d962 (`doc/release_1.1.rst`, runs R23
to R25) and release 1.0 from commit 2d7c19b (`doc/release_1.0.rst`, runs
R18 and R19). `make release-1.1` and `make release-1.0` export those
commits into `build/release-1.1/` and `build/release-1.0/` and build their
layouts and views there.

## Targets and results

The following table gives the specification's targets against the
measured results of both parts, each with its run. Both parts' runs are
whole sign-off runs of commit 997ada4 on a clean checkout; the RTL of
both is that of fbe3122. All timing figures rest on the fakeram macros'
typical-only views derated by 10%, so they are estimates where a path
touches a macro, and power and IR drop take the macros at the power that
the specification assumes.

| Target | Specification | 1.188 GHz part (release 1.2) | 1.25 GHz grade |
|---|---|---|---|
| Compute clock, SS 0.63 V 100 C, 5% OCV | 842 ps (part), 800 ps (grade); setup uncertainty 25 ps | worst setup slack +17.8 ps over both modes at SS, TT and FF (R37) | +20.4 ps (R36) |
| Fabric clock | 2.0 ns, asynchronous | met in both modes; worst register port path at `hreadyout`, 482.6 ps (R26, R37) | met in both modes (R36) |
| Hold at FF | 8 ps uncertainty | +7.8 ps (R37) | +7.4 ps (R36) |
| Clock skew (own script) | at most 80 ps | clk 23.3 ps at SS, 14.4 ps at FF; hclk 20.5 and 10.4 ps (R37) | clk 35.2 ps at SS, 21.1 ps at FF; hclk 5.0 and 4.5 ps (R36) |
| Port budgets | 295, 380, 420 ps and 1.0 ns | sign-off `sdc`, `slack` and port skew pass (R37) | the same, port registers within 17.7 ps of the mean arrival at SS (R36) |
| Step of a 16x16 CU | at most 176 cycles at four lanes | 166 cycles (R37) | 166 cycles (R36) |
| Corner-to-corner loop | at most 10 cycles | 9 clk edges in every lane and step (`make loop-check`, the same RTL) | the same |
| Cells | about 50,000; ceiling 100,000 | 59,592 synthesized, 70,890 placed with 765 spare and tie cells (R37) | 60,370 synthesized, 72,764 placed with 782 spare and tie cells (R36) |
| Spare cells | 1% of the cells, every register within 40 um of a cluster | 720 in 45 clusters, farthest register 35.8 um; 706 free (R20, R37) | 736 in 46 clusters, farthest register 33.9 um; all free (R36) |
| Outline | at most 49,100 um2 | 271.35 x 180.90 um, 49,087 um2 (R37) | the same slot, 49,087 um2 (R36) |
| SLVT share | at most 35% | 26.8% of placed cells (R37) | 28.9% (R36) |
| Starting utilization | 54% of the L | 53.64%, sized from the netlist (R06) | 54.08% of the given outline (R36) |
| Signal layers | M1 to M7, grid on M8 and M9 | routing check passes (R37) | passes (R36) |
| Static IR drop | at most 3% per rail | VDD 2.58%, VSS 2.50% (R37) | VDD 2.52%, VSS 2.39% (R36) |
| DRC | no class beyond a stock block's | 0 on every draw; 18 draws of release 1.2 cover all 22 windows that hold a changed wire, and 308 of its 444 windows that hold layout (R28 to R30), draw 42 of R37 adds one window: 309 (R37, R40) | 0 on every draw; eight draws (41, the default, 43 to 48) cover 277 of the 444 windows that hold layout, 62.4% (R36, R38, R40) |
| LVS, routing, antennas | clean | pass; the kit has no antenna rules (R37) | pass (R36) |
| Frozen | part: metal only against release 1.1; grade: the slot of release 1.2 | ports, placement, base layers, pins, pin order, outline and clock tree pass, with the BUS_ERROR flop as the clock tree's one change (R37) | ports, pins, pin order and outline pass; the abstract is byte-equal to release 1.2's (R36) |
| Power (workload) | -- | 103.1 mW, an estimate (R37) | 105.8 mW, an estimate; the workload's energy is 1,100 nJ against the part's 1,084 nJ, the workload running 1.1% shorter (R36) |
| Scan | 16 chains, full scan | 16 chains shift on the routed netlist; the spares, the BUS_ERROR flop among them, stand outside the chains (R37) | 16 chains shift; chain 15 holds 167 flops with BUS_ERROR's and inverts (R36) |
| Equivalence | routed netlist equal to the RTL | proved in under a minute (R37) | proved in under a minute (R36) |
| Mutants | 26 of 30, 14 of 20 in control | draw 42: 27 of 30 and 20 of 20; default draw 28 of 30 and 20 of 20 (R37, R39) | draw 41: 29 of 30 and 19 of 20; default draw 28 of 30 and 20 of 20 (R36, R38) |

The RTL was frozen at commit 697a24e. It changed once since, at fbe3122,
for the specification change of release 1.2, and only in the register
block. Both parts are built from that RTL.

### Closed

- The 1.25 GHz grade: every target at 800 ps, from the part's synthesis
  and flow at the first attempt, in the slot of release 1.2 (R31 to R33,
  R36). Its hand-off views are checked as the part's, with its
  parasitics from the open extractor, whose timing equals sign-off's
  (R31 record, section 5).
- The proof of CI's own placement: the scan flops of the proof's copy are
  written as plain flops once their enables are traced to `scan_en`, a
  planted miswired enable stops the copy, and both parts' placements
  prove in under a minute in CI (R34).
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
- The grade's DRC rests on its own draws alone: draw 41 and the default
  draw of its release bars and draws 41 and 43 to 48, eight in all, which cover 277 of its 444 windows that hold layout (62.4%, R40). The other windows of its layout
  are unchecked.
- The proofs no longer read the scan flops' SE and SI pins. The copy's
  trace of every enable to `scan_en` and the scan shift simulation cover
  them (R34). The cause of the equivalence tool's failure with scan flops
  was not found.
- The grade's hand-off parasitics come from the open extractor and the
  part's from the router's, since the part's views stay those of release
  1.2. The router's extractor gives 8% more wire capacitance than
  sign-off's on the grade (R31 record, section 5).
- The grade's spares have never carried a change, and its chain 15
  inverts, so scan patterns of the part do not serve it.
- The BUS_ERROR flop is a spare outside the scan chains, since a
  metal-only change cannot reorder them: its stuck-at faults and those of
  its next-state gates are not tested by scan.
- Mutants: the survivors of draws 5, 6, 7, 27 and 41 and the default draw
  that are argued equivalent still count (R21, R23, R26 record section
  5); each that breaks a rule of the specification inside the block has a
  gating bench assertion seen to fail on a planted fault. Draw 27 keeps
  three (lane 3's hold bit, the source store's last flag, bit 23 of the
  winning cost's reset value). Draw 41 of the grade keeps two: lane 1's
  macro B enable held high, which the gating bench's window macro rule
  stops, and lane 2's window position gate without the stall, argued
  equivalent under the one-job rule (R35 record, section 2). The proof of the stall at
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
| `doc/integration.rst` | hand-off views, pins, clocks, resets, budgets, feed points and power share, scan, four instances, spares and the metal-only change of 1.2, the 1.25 GHz grade |
| `doc/release_1.3.rst` | release 1.3: the 1.25 GHz grade, its sources, runs, what was checked and what was not, how to build both parts |
| `doc/release_1.2.rst` | release 1.2: the change, sources, runs, what was checked and what was not, how to rebuild all three releases |
| `doc/release_1.1.rst` | release 1.1: sources, runs, what changed, what was checked and what was not, how to rebuild the views of both releases |
| `doc/release_1.0.rst` | release 1.0: sources, runs, what was checked and what was not, how to rebuild the views |
| `views/` | committed hand-off views of the 1.188 GHz part, written by `make views` |
| `views/1250/` | committed hand-off views of the 1.25 GHz grade, written by `make GRADE=1250 views` |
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
| `make ci` | the test command: bench, coverage and mutants by `signoff`, placement of the RTL from scratch, integration gate, floorplan check, four-state reset, corner-to-corner loop, gating bench, scan shift, SLVT share, planted faults of the own checks, early sign-off, the grade's placement with its floorplan, SLVT and early checks, the proofs of both placements, then release 1.1 rebuilt with the change of 1.2, its equivalence proof, and the register test on the routed netlists |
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
| `make GRADE=1250 ...` | the same targets for the 1.25 GHz grade in `build/ame_1250/`: `place`, `layout`, `handoff`, `views`, the checks, `slot-lef` (its abstract against release 1.2's), and `signoff`, which builds release 1.2's layout first and runs `signoff/ame_1250.toml` |

An open item would stand in `signoff/pending` with its figure and cause,
under the key `ame` for the part and `ame_1250` for the grade; none is
open after R36 to R39. The tools and their versions are listed in
`tools/README.rst`.
