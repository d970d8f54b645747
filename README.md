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

## Targets and results

The design is **not signed off**. The last whole sign-off run (R07, commit
b58acce, `runs/r07_first_signoff.rst`) ended SIGNOFF FAIL on the power
grid's static IR drop and two of its DRC rules, besides two configuration
items since listed. Every open item stands in `signoff/pending` with its
figure. The following table gives the specification's targets against the
measured results. All timing figures rest on the fakeram macros'
typical-only views derated by 10%, so they are estimates where a path
touches a macro.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, SS 0.63 V 100 C, 5% OCV | 842 ps, setup uncertainty 25 ps | worst setup slack +25.2 ps over both modes at SS, TT and FF | R07 |
| Fabric clock | 2.0 ns, asynchronous | met in both modes | R07 |
| Hold at FF | 8 ps uncertainty | worst hold slack +4.7 ps | R07 |
| Clock skew | at most 80 ps | 15.0 ps on `clk`, 4.4 ps on `hclk` at FF | R07 |
| Port budgets | 295, 380, 420 ps and 1.0 ns | sign-off `sdc` and `slack` pass | R07 |
| Step of a 16x16 CU | at most 176 cycles at four lanes | 166 cycles, `LANES` = 4 | R07 |
| Corner-to-corner loop | at most 10 cycles | 9 edges by construction (specification, section 3.3); no script measures it | -- |
| Cells | about 50,000; ceiling 100,000 | 58,809 synthesized, 70,681 placed | R07 |
| SLVT share | at most 35% | 21.0% of placed cells | R07 |
| Starting utilization | 54% of the L | 53.64% | R06 |
| Signal layers | M1 to M7, grid on M8 and M9 | routing check passes | R07 |
| Static IR drop | at most 3% per rail | VDD 4.26%, VSS 4.03% (open) | R07 |
| DRC | no class beyond a stock block's | M6.W.2 98 and V7.M7.EN.1 20 markers (open) | R07 |
| LVS, routing, antennas | clean | pass; the kit has no antenna rules | R07 |
| Power (workload) | -- | 102.9 mW, an estimate | R07 |
| Scan | 16 chains, full scan | 16 chains shift on the routed netlist | R07 |

The RTL is frozen at commit 697a24e: every sign-off, coverage and
mutant figure above comes from that RTL, and a later change needs a
reason from a report, a review or a failing test.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | function, units and pipeline, memories, stall, clocks, test, timing, floorplan |
| `doc/interface.rst` | ports, descriptor and result packing, registers, resets, ordering |
| `doc/design_review.rst` | review findings, fixes and the test or run that covers each |
| `doc/integration.rst` | hand-off views, pins, clocks, budgets, power share, scan |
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
| `make ci` | the test command: bench and mutants by `signoff`, placement, integration gate, floorplan check, equivalence, four-state reset, scan shift, SLVT share, early sign-off |
| `make place` | synthesis to detailed placement, with `build/ame/layout.png` |
| `make route` | clock tree, routing, ECO and GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/ame/handoff/` |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/ame.toml` and the project's own checks |

Open items stand in `signoff/pending`, each with its figure and cause.
