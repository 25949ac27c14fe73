# Laoag-SIDX

Laoag-SIDX is the SR-MPLS binding-SID and adjacency-SID expander of one router ingress slice. Four lanes take 192-bit header descriptors, classify the active label against the global and local SID ranges, read segment lists and adjacencies from sixteen banks of SEG (256x128) and ADJ (256x32) SRAMs through a 4x16 request and 16x4 return crossbar, and emit the new label stack, 320 bits per lane. It is built flat in ASAP7 for 689.6 ps (1.45 GHz) at SS. The specification is doc/plan.rst and doc/interface.rst, the review table doc/design_review.rst, and the integration notes doc/integration.rst.

![layout](doc/images/layout.png)

The picture is drawn by `make picture` from the final DEF of the release 1.2 layout (commit c9e81a5, equal byte for byte to the clean rebuild's): the SRAMs outlined and labelled by bank (S for SEG, A for ADJ), the cells coloured by unit, no routing. doc/plan.rst (Floorplan) shows the routing as track usage.

## Release

**Release 1.2** is commit 1a39320. `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of it, with every stage and view rebuilt into an empty folder, ended `SIGNOFF PASS laoag_sidx: 30 passed; not applicable: frozen, antenna, levels, faults` (record 22 of 22) in 60 minutes, and the project's own checks that it runs then passed (runs/release_1_2.rst). Its final DEF equals the plain clean rebuild's byte for byte. Release 1.2 changes only the layout of release 1.1: the RTL (frozen at commit 0d05767), the outline, the pins and their order, and the grid feed points are 1.1's, and the committed LEF and pin order differ only in their header line. The scan chains now visit the flops of one clock branch together, every stage behind the clock tree reads its constraints on the wires as sign-off does, and hold repair may use the kit's delay cells. The hold buffers after layout fell from 12,069 to 2,331, and the bench's counts are 1.0's exactly.

Release 1.1 is commit 58add71 (runs/release_1_1.rst) and release 1.0 is commit c1bba62 (runs/release_1_0.rst). Each rebuilds from a clone of its commit with the same command: `git clone` this repository, `git checkout` the commit, link `build/` to an empty folder, and run `make signoff SIGNOFF_FLAGS=--release`.

## Targets and results

Figures come from the plain clean rebuild of commit 4092a00, whose final DEF equals that of the record commit and of the release run byte for byte (runs/release_1_2.rst), and from the project's own checks on that layout. SRAM timing, IR drop and power rest on typical-only SRAM views and are estimates.

| Target (specification) | Limit | Measured |
|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1.45 GHz, 689.6 ps | setup +27.7 ps in func at SS, TNS 0 |
| APB clock | 100 MHz, asynchronous | 10 ns, own tree; crossings check passes (handshake with two-stage synchronizers) |
| Uncertainty | setup 20 ps core, 300 ps APB; hold 8 ps | in both modes' SDC, held at every corner |
| I/O budgets | 250 ps in, 310 ps out, 5 ns APB | all ports timed; port register skew 14.9 ps at SS (bar 34.5 ps) |
| Setup at SS, hold at FF, func | 0 ps | +27.7 ps, +7.4 ps (TT: +116.5, +15.5 ps) |
| Setup at SS, hold at FF, shift (100 MHz) | 0 ps | +3,685.0 ps, +7.4 ps |
| Full scan | 48 balanced chains | 48 chains of 484 to 485 flops, 4 lockup latches, 122 hops between clock branches; shift simulated through every chain |
| Clock gating | every lane and bank | 120 gates: 4 lanes, 16 banks, 24 context-buffer slot gates and one MERGE1 gate in each lane |
| Outline | 1.5 x width, 66% at start, die at most 65,200 um2 | die 203.04 x 304.56 um (1.5000, 61,838 um2); core 199.584 x 300.240 um, 65.75% at the floorplan, 71.4% after layout |
| Pins | descriptors west in, east out on M4 and M6; APB and scan north on M5 | 2,247 pins on their edges and layers |
| Routing layers | signals on M1 to M7 | nothing above M7; overflow 0, router violations 0 |
| Vt mix | SLVT at most 35% | 0.91% at synthesis, 13.23% in the final netlist |
| Static IR drop | 3% per rail | 0.56% VDD, 0.53% VSS (estimate) |
| Bank access | at most 4 cycles | 4 cycles, farthest bank included (bench) |
| Block latency | at most 10 cycles | 7 cycles (bench) |
| Throughput | 5.8 G descriptors/s, 1.45 per lane | 4.000 descriptors/cycle, 5.80 G/s; 3.641/cycle with random banks |
| Cells | about 76,000 (estimate) | 64,102 at synthesis with LANES = 4, 84,208 after layout, of them 2,331 hold buffers |
| DRC and LVS | no class of error beyond a stock block's | 0 markers in the drawn windows (3 draws of 131 windows on the 1.2 layout); LVS passes |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 99.3%; 28 of 30 and 20 of 20 |
| Power at the workload | none | 123.0 mW at TT: 99.5 SRAMs, 11.6 sequential, 6.3 combinational, 5.7 clock (estimate) |

## Status

**Release 1.2, signed off.** Closed: specification, reference model, RTL at full size (frozen at commit 0d05767 since release 1.1), the bench with its latency and throughput counts (locked, unchanged since 1.0), coverage and mutants, the proof of the 1.1 context buffer against 1.0's (`make context-equiv`), the slot and MERGE1 gate faults that the bench must catch (`make slot-gates`), the flow from floorplan to GDS with a working ECO stage, the outline of 1.1 (runs/outline_1_1.rst), 48 balanced scan chains stitched by clock branch, the hold-buffer report by pin and unit (`make hold-buffers`, runs/hold_diagnosis_1_1.rst), timing in both modes at SS, TT and FF, the clock tree with the sibling gates' spread, crossings, structure, DRC, LVS, routing, grid, IR drop, power, equivalence, scan shift, the four-state reset check, the SLVT share, the floorplan and scan target check, the record of figures, and the hand-off views with their read-back. signoff/pending is empty. CI (`.ci/run` on a fresh clone of commit f41e0a5 with an empty HOME) passed in 31.2 minutes; the CI run before it, on commit e6a6a58, failed at `make equiv-bad`, which led to the listed miss below.

Known weaknesses:
- Two mutants survive (doc/plan.rst, Verification): one changes nothing, and one holds a lane clock gate open, which only power shows. Both are of the kinds that survived in 1.0.
- The layout's slack moves far with small changes upstream, because the timing-driven repairs resize tens of thousands of cells. Trials 2 and 3 of release 1.2 differ only in the order within two scan chains, and their routed setup slack was +22.0 and -0.6 ps in the flow (runs/release_1_2.rst). Global routing aims at 20 ps to leave room for that, and the release layout's margin rests on one draw of it.
- The hold cells left after layout sit mostly on the lane input registers' port paths, on the short paths from them into the context buffers, and on the SRAM inputs. They follow from the port budgets and the macros' hold time, not from the scan order, and were not reduced further. The scan chains take about 70 mm more wire than 1.1's, and the power at the workload fell only from 123.1 to 123.0 mW.
- The sign-off's DRC checks a sample of the die in each run, drawn with more weight on windows with many wires. On the 1.2 layout three draws (the sign-off's own and seeds 1 and 2) passed with 131 windows each; their union was not measured. The 1.1 layout's thirteen draws covered 383 of 651 windows, short of the 90% aimed at, and the windows never drawn lie over the SRAMs (runs/drc_draws.rst).
- The ECO round has closed real router faults (3 on the 1.2 layout, 4 on 1.1's, one on 1.0's) and a 20-cell size-up on a copy of the 1.0 database. It frees the held nets near a marker it cannot close for at most three further passes, and it has no step for a pin that the router finds no access to (runs/eco_size_up.rst).
- The first broken copy of `make equiv-bad` (pins swapped on the push unit's first AO21x1_ASAP7_75t_R, as in every release) ends with no answer from the equivalence checker on the 1.2 netlist, which found no relation between the registers. It stays as a listed miss; a second copy on a leaf cell is found (tools/README.rst).
- SRAM timing, the timing models' SRAM paths, IR drop and power rest on the SRAMs' typical-only views, so they are estimates.
- The proof of the context buffer compares slot fields only once they were written after the last reset, with scan held off and default parameters (tests/cases/context_equiv/).

## Use

Required tools: the installed `signoff` command, which is the project's sign-off, and the tools listed in tools/README.rst. The test command, which .ci/run runs, is `make ci`: the functional sign-off checks, the flow at full size through the ECO stage, an early sign-off on the placed DEF, and the project's own checks, each with its failing case. `make signoff` rebuilds every stage to GDS, writes and reads back the hand-off views, runs the whole sign-off and then the own checks (`SIGNOFF_FLAGS=--release` applies the release bars). `make views` writes the views alone (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes, pin order, macro placement script); the LEF and the pin order are also committed under views/. `make eco-size-up` runs the size-up ECO on a copy of the final database. `make hold-buffers` counts the hold buffers of the tree stage and of the final layout by the pin that they drive and by unit, and reads the clock arrivals at both ends of every scan hop. `make slot-gates` runs the bench on copies of the RTL with a slot or MERGE1 clock gate held open or shut, and `make context-equiv` proves the context buffer equal to release 1.0's on Yosys and SBY; both are part of `make ci` and `make signoff`. Make `build/` a link to a scratch folder before the first run, and keep `THREADS` the same for every call in one build folder, since the stages' stamps hold it.
