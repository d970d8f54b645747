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

The design is **signed off**: the whole sign-off run R10 (commit a1f7fc1,
`runs/r10_signoff_pass.rst`) ended SIGNOFF PASS with 28 checks passed
and the project's own checks passing on the routed layout, and
`signoff/pending` is empty. A clean clone of commit 0e7ed5c rebuilt every
stage and passed again with the same figures (R11). The following table
gives the specification's targets against the measured results. All
timing figures rest on the fakeram macros' typical-only views derated by
10%, so they are estimates where a path touches a macro, and power and IR
drop take the macros at the power that the specification assumes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, SS 0.63 V 100 C, 5% OCV | 842 ps, setup uncertainty 25 ps | worst setup slack +17.8 ps over both modes at SS, TT and FF | R10 |
| Fabric clock | 2.0 ns, asynchronous | met in both modes | R10 |
| Hold at FF | 8 ps uncertainty | worst hold slack +7.8 ps | R10 |
| Clock skew | at most 80 ps | clk 23.3 ps at SS, 14.4 ps at FF; hclk 4.7 ps | R10 |
| Port budgets | 295, 380, 420 ps and 1.0 ns | sign-off `sdc` and `slack` pass | R10 |
| Step of a 16x16 CU | at most 176 cycles at four lanes | 166 cycles, `LANES` = 4 | R10 |
| Corner-to-corner loop | at most 10 cycles | 9 clk edges in every lane and step (`make loop-check`) | R10 |
| Cells | about 50,000; ceiling 100,000 | 58,809 synthesized, 70,125 placed | R10 |
| SLVT share | at most 35% | 27.1% of placed cells | R09 |
| Starting utilization | 54% of the L | 53.64% | R06 |
| Signal layers | M1 to M7, grid on M8 and M9 | routing check passes | R10 |
| Static IR drop | at most 3% per rail | VDD 2.58%, VSS 2.92% | R10 |
| DRC | no class beyond a stock block's | passes on the sampled windows | R10 |
| LVS, routing, antennas | clean | pass; the kit has no antenna rules | R10 |
| Power (workload) | -- | 103.1 mW, an estimate | R10 |
| Scan | 16 chains, full scan | 16 chains shift on the routed netlist | R10 |

The RTL is frozen at commit 697a24e: every sign-off, coverage and
mutant figure above comes from that RTL, and a later change needs a
reason from a report, a review or a failing test. The IR drop on VSS
leaves 0.08 points of the 3% limit, so a change to the grid or to the
power needs a new run of the `ir` check.

The following weaknesses remain and are not covered by any check:

- Two mutants survive (R04, R10): the rate registers' clock gate held
  open, and the stall ignored at the cost register. Neither changes a
  port, because the block holds one job at a time.
- DRC is judged on a sample of 107 of the die's 532 windows a draw. The
  default draw and three others passed (R11), and windows outside them
  are unchecked.
- The crossing check holds the structure of the register handshake, and
  a zero-delay simulation cannot show the metastability that its holding
  registers guard against.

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
| `make ci` | the test command: bench, coverage and mutants by `signoff`, placement, integration gate, floorplan check, equivalence, four-state reset, corner-to-corner loop, scan shift, SLVT share, planted faults of the own checks, early sign-off |
| `make place` | synthesis to detailed placement, with `build/ame/layout.png` |
| `make route` | clock tree, routing, ECO and GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/ame/handoff/` |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/ame.toml` and the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

An open item would stand in `signoff/pending` with its figure and cause;
none is open after R10.
