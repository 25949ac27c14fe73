# Laoag-SIDX

Laoag-SIDX is the SR-MPLS binding-SID and adjacency-SID expander of one router ingress slice. Four lanes take 192-bit header descriptors, classify the active label against the global and local SID ranges, read segment lists and adjacencies from sixteen banks of SEG (256x128) and ADJ (256x32) SRAMs through a 4x16 request and 16x4 return crossbar, and emit the new label stack, 320 bits per lane. It is built flat in ASAP7 for 689.6 ps (1.45 GHz) at SS. The specification is doc/plan.rst and doc/interface.rst, the review table doc/design_review.rst, and the integration notes doc/integration.rst.

![layout](doc/images/layout.png)

The picture is drawn by `make picture` from the final DEF of the release layout (commit d626dae, rebuilt unchanged by the release run): the SRAMs outlined and labelled by bank (S for SEG, A for ADJ), the cells coloured by unit, no routing. doc/plan.rst (Floorplan) shows the routing as track usage.

## Release

**Release 1.0** is commit c1bba62. `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of it, with every stage and view rebuilt into an empty folder, ended `SIGNOFF PASS laoag_sidx: 30 passed; not applicable: frozen, antenna, levels, faults`, and the project's own checks that it runs then passed (runs/release_1_0.rst). The hand-off views were written and read back, and the committed LEF and pin order equal the rebuilt ones.

## Targets and results

Figures come from the release run on commit c1bba62 (runs/release_1_0.rst), whose layout equals that of the clean rebuild of commit d626dae (runs/outline_ratio.rst), and its own checks. The DRC row adds the five further draws of runs/drc_draws.rst. SRAM timing, IR drop and power rest on typical-only SRAM views and are estimates.

| Target (specification) | Limit | Measured |
|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1.45 GHz, 689.6 ps | setup +19.6 ps in func at SS, TNS 0 |
| APB clock | 100 MHz, asynchronous | 10 ns, own tree; crossings check passes (handshake with two-stage synchronizers) |
| Uncertainty | setup 20 ps core, 300 ps APB; hold 8 ps | in both modes' SDC, held at every corner |
| I/O budgets | 250 ps in, 310 ps out, 5 ns APB | all ports timed; port register skew 12.5 ps at SS (bar 34.5 ps) |
| Setup at SS, hold at FF, func | 0 ps | +19.6 ps, +9.6 ps (TT: +116.0, +15.2 ps) |
| Setup at SS, hold at FF, shift (100 MHz) | 0 ps | +3,666.5 ps, +9.6 ps |
| Full scan | 48 balanced chains | 48 chains of 484 to 485 flops, 13 lockup latches; shift simulated through every chain |
| Clock gating | every lane and bank | 20 gates (4 lanes, 16 banks) |
| Outline | 1.5 x width, 66% at start, die at most 65,200 um2 | die 207.36 x 311.04 um (1.5000, 64,497 um2); core 205.20 x 306.72 um, 66.2% at the floorplan, 71.7% after layout |
| Pins | descriptors west in, east out on M4 and M6; APB and scan north on M5 | 2,247 pins on their edges and layers |
| Routing layers | signals on M1 to M7 | nothing above M7; overflow 0, router violations 0 |
| Vt mix | SLVT at most 35% | 0.95% at synthesis, 6.95% in the final netlist |
| Static IR drop | 3% per rail | 0.58% VDD, 0.55% VSS (estimate) |
| Bank access | at most 4 cycles | 4 cycles, farthest bank included (bench) |
| Block latency | at most 10 cycles | 7 cycles (bench) |
| Throughput | 5.8 G descriptors/s, 1.45 per lane | 4.000 descriptors/cycle, 5.80 G/s; 3.641/cycle with random banks |
| Cells | about 76,000 (estimate) | 91,430 at synthesis with LANES = 4 |
| DRC and LVS | no class of error beyond a stock block's | 0 markers in the drawn windows (6 draws); LVS passes |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 99.3%; 27 of 30 and 20 of 20 |
| Power at the workload | none | 127.6 mW at TT, 99.5 mW of it in the SRAMs (estimate) |

## Status

**Signed off and released (1.0).** Closed: specification, reference model, RTL at full size (frozen at commit 492dcf1), the bench with its latency and throughput counts, coverage and mutants, the flow from floorplan to GDS with a working ECO stage (runs/eco_size_up.rst), the die at exactly 1.5 times its width within the locked area goal (runs/outline_ratio.rst), 48 balanced scan chains, timing in both modes at SS, TT and FF, the clock tree, crossings, structure, DRC, LVS, routing, grid, IR drop, power, equivalence, scan shift, the four-state reset check, the SLVT share at synthesis and in the final netlist, the floorplan and scan target check, the record of figures, and the hand-off views with their read-back. signoff/pending is empty. CI (`.ci/run` on a fresh clone of commit 3ca0355 with an empty HOME) passed in 30.6 minutes on a loaded machine.

Known weaknesses:
- Three mutants survive (doc/plan.rst, Verification): one changes nothing, and two hold a lane clock gate open, which only power shows.
- The sign-off's DRC checks a sample of the die. Six draws on the release layout (the sign-off's own and seeds 1 to 5) passed and covered at least 313 of its 672 windows; the rest was not checked by the kit's deck (runs/drc_draws.rst).
- The ECO round has closed one real fault (a router short on the narrower die) and a 20-cell size-up on a copy of the release database. It frees the held nets near a marker it cannot close for at most three further passes, which a fault in a fuller area may exceed, and it has no step for a pin that the router finds no access to (runs/eco_size_up.rst).
- SRAM timing, the timing models' SRAM paths, IR drop and power rest on the SRAMs' typical-only views, so they are estimates.
- The latest SRAM clock arrives 45.4 ps after its bank's registers at SS, against the clock tree check's own bar of 50 ps (doc/plan.rst gives its derivation).

## Use

Required tools: the installed `signoff` command, which is the project's sign-off, and the tools listed in tools/README.rst. The test command, which .ci/run runs, is `make ci`: the functional sign-off checks, the flow at full size through the ECO stage, an early sign-off on the placed DEF, and the project's own checks, each with its failing case. `make signoff` rebuilds every stage to GDS, writes and reads back the hand-off views, runs the whole sign-off and then the own checks (`SIGNOFF_FLAGS=--release` applies the release bars). `make views` writes the views alone (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes, pin order, macro placement script); the LEF and the pin order are also committed under views/. `make eco-size-up` runs the size-up ECO on a copy of the final database. Make `build/` a link to a scratch folder before the first run, and keep `THREADS` the same for every call in one build folder, since the stages' stamps hold it.
