# Laoag-SIDX

Laoag-SIDX is the SR-MPLS binding-SID and adjacency-SID expander of one router ingress slice. Four lanes take 192-bit header descriptors, classify the active label against the global and local SID ranges, read segment lists and adjacencies from sixteen banks of SEG (256x128) and ADJ (256x32) SRAMs through a 4x16 request and 16x4 return crossbar, and emit the new label stack, 320 bits per lane. It is built flat in ASAP7 for 689.6 ps (1.45 GHz) at SS. The specification is doc/plan.rst and doc/interface.rst, the review table doc/design_review.rst, and the integration notes doc/integration.rst. Release 1.3 added one functional change to the signed-off 1.2 layout, made as an ECO: labels 0 to 15, the MPLS special-purpose labels, never select a table entry, a continuing second entry whose binding label is below 16 makes the pass INVALID, and ID reads version 2. Release 1.3.1 keeps 1.3's layouts and corrects the specification's latency of descriptors that read no table, which both benches now check.

![layout](doc/images/layout.png)

The picture is drawn by `make eco1-picture` from the ECO final DEF of layout commit 1fce1f5, which is byte for byte the layout of release 1.3 (commit 7bd18e5) and of release 1.3.1. Cells are coloured by unit, and the 78 cells that the ECO added are ringed.

## Release

**Release 1.3.1** is commit 3b8ce90. `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of it, with every stage, the ECO and every view rebuilt into an empty folder, ended `SIGNOFF PASS laoag_sidx: 30 passed; not applicable: frozen, antenna, levels, faults` and `SIGNOFF PASS laoag_sidx_eco1: 31 passed; not applicable: antenna, levels, faults` in 98 minutes, and the project's own checks that it runs on both layouts then passed (runs/release_1_3_1.rst). Both final DEFs equal release 1.3's byte for byte, so the layouts and views of 1.3.1 are 1.3's. The record rows of both configurations were written again from a run of the new bench, with the same values.

Release 1.3.1 changes no RTL, constraint or flow file, and the ECO script only in its header comment. The interface specification (section Latency and throughput) now gives the latency of a descriptor that reads no table (PASS, and INVALID by `lse_count`) as the hardware has always had it: 3 cycles when its lane is empty, and otherwise right after the older descriptor of its lane is handed over, where 1.2 and 1.3 said 7. Both benches gained checks of it on every lane in `test=latency` and `test=stalls` (the ECO bench with labels below 16 too), and `make latency-bad` sees them fail on copies of the RTL in which such a descriptor waits 4 cycles longer (runs/release_1_3_1.rst). CI now runs its steps side by side.

Release 1.3 is commit 7bd18e5 (runs/eco1.rst), release 1.2 is commit 1a39320 (runs/release_1_2.rst), release 1.1 is commit 58add71 (runs/release_1_1.rst) and release 1.0 is commit c1bba62 (runs/release_1_0.rst). Each rebuilds from a clone of its commit with the same command: `git clone` this repository, `git checkout` the commit, link `build/` to an empty folder, and run `make signoff SIGNOFF_FLAGS=--release`. On the current commit, `make signoff` builds and signs off 1.2 first and then the ECO, whose layout is that of 1.3 and 1.3.1.

## Targets and results

Figures of release 1.3.1 come from its release run (commit 3b8ce90): the sign-off of `laoag_sidx_eco1` on the ECO layout, which is release 1.3's, and the project's own checks on it (runs/release_1_3_1.rst, runs/eco1.rst); release 1.2's, for comparison, from its release run (runs/release_1_2.rst). SRAM timing, IR drop and power rest on typical-only SRAM views and are estimates.

| Target (specification) | Limit | Release 1.3.1 | Release 1.2 |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1.45 GHz, 689.6 ps | setup +25.6 ps in func at SS, TNS 0 | +27.7 ps |
| APB clock | 100 MHz, asynchronous | 10 ns, own tree; crossings check passes | as 1.3.1 |
| Uncertainty | setup 20 ps core, 300 ps APB; hold 8 ps | in both modes' SDC, held at every corner | as 1.3.1 |
| I/O budgets | 250 ps in, 310 ps out, 5 ns APB | all ports timed; port register skew 14.9 ps at SS (bar 34.5 ps) | 14.9 ps |
| Setup at SS, hold at FF, func | 0 ps | +25.6 ps, +7.3 ps (TT: +117.1, +15.8 ps) | +27.7, +7.4 ps |
| Setup at SS, hold at FF, shift (100 MHz) | 0 ps | +3,603.9 ps, +7.3 ps | +3,685.0, +7.4 ps |
| Full scan | 48 balanced chains | 48 chains of 484 to 485 flops, 4 lockup latches; shift simulated through every chain | as 1.3.1 |
| Clock gating | every lane and bank | 120 gates, clock tree unchanged by the ECO (frozen check) | 120 gates |
| Outline | 1.5 x width, 66% at start, die at most 65,200 um2 | die 203.04 x 304.56 um (1.5000, 61,838 um2), unchanged | as 1.3.1 |
| Pins | descriptors west in, east out on M4 and M6; APB and scan north on M5 | 2,247 pins, unchanged (frozen check) | as 1.3.1 |
| Routing layers | signals on M1 to M7 | nothing above M7; router violations 0 | as 1.3.1 |
| Vt mix | SLVT at most 35% | 0.66% at synthesis of the reference, 13.25% in the final netlist | 0.91%, 13.23% |
| Static IR drop | 3% per rail | 0.56% (estimate) | 0.56% |
| Bank access | at most 4 cycles | 4 cycles (bench) | 4 |
| Block latency | at most 10 cycles | 7 cycles for a single-entry expansion, 11 for two entries, 3 for a descriptor that reads no table in an empty lane (bench) | 7, 11 |
| Throughput | 5.8 G descriptors/s, 1.45 per lane | 4.000 descriptors/cycle, 5.80 G/s; 3.641/cycle with random banks | as 1.3.1 |
| Cells | about 76,000 (estimate) | 64,267 in the reference netlist, 84,286 after layout (78 added by the ECO) | 64,102, 84,208 |
| DRC and LVS | no class of error beyond a stock block's | 0 markers in the sign-off's draw; LVS passes | as 1.3.1 |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 99.3%; 29 of 30 and 20 of 20 (both unchanged by the new checks) | 28 of 30, 20 of 20 |
| Power at the workload | none | 123.0 mW at TT (estimate) | 123.0 mW |

## Status

**Release 1.3.1, signed off.** Closed for 1.3.1: the corrected latency of descriptors that read no table in the interface specification and the plan, with its examples; the new checks in both benches on every lane, with coverage, mutants and the bench figures unchanged; `make latency-bad` on delayed copies of the 1.2 and 1.3 RTL; both cross runs again (`make eco1-cross`: direction A unchanged, direction B 133 new and changed checks failing); the README's opening, with the picture drawn from the ECO layout; the ECO script's header; and CI side by side. Everything closed for 1.3 and 1.2 stays closed, and signoff/pending is empty. CI (`.ci/run` on a fresh clone, empty HOME, env -i) passed on commit 2444539, the README commit after the release, in 17.8 minutes, against 33.7 for release 1.3, whose CI ran its steps one after the other (runs/release_1_3_1.rst gives the time of each branch).

CI runs the function of both configurations (the patched bench without coverage and mutants), the clock-gate checks, the delayed copies, the flow at full size through the ECO stage, the early sign-off, the project's own checks on the layout, the equivalence proof with its broken copies, and the ECO on its own routed database with its routed-database check in both modes and its proof. It leaves to `make signoff`: the whole sign-off of both configurations, coverage and mutants of the patched copy, the views, the ECO's other own checks, `make eco1-equiv-old` and both cross runs.

Known weaknesses:
- The no-table latency checks run each case on one lane with the other lanes idle. None runs under bank contention, with `hdr_ready` pulses of one cycle, or behind an INVALID descriptor with a next pointer or a CONTINUE, and no-table descriptors in the random traffic get no latency check. A delay of 4 cycles does not show in the cases right behind an older descriptor that is handed over 7 or more cycles after the younger one was accepted.
- The ECO's margin rests on one draw: small changes in the edit moved the tightest path, lane 3's second-entry bypass into MERGE1, by 5 ps between trials, and the script's own timing reads about 11 ps below sign-off's (runs/eco1.rst).
- Two mutants survive in 1.2 and one in the patched copy (doc/plan.rst, Verification): one changes nothing, and one holds a lane clock gate open, which only power shows.
- The layout's slack moves far with small changes upstream, because the timing-driven repairs resize tens of thousands of cells (runs/release_1_2.rst).
- The hold cells left after layout sit mostly on the lane input registers' port paths, on the short paths from them into the context buffers, and on the SRAM inputs. The scan chains take about 70 mm more wire than 1.1's.
- The sign-off's DRC checks a sample of the die in each run. On the 1.2 layout three draws passed with 131 windows each; their union was not measured, and the 1.1 layout's thirteen draws covered 383 of 651 windows, short of the 90% aimed at (runs/drc_draws.rst). The windows around the ECO's cells were not aimed at.
- The ECO round of the flow frees the held nets near a marker it cannot close for at most three further passes, and has no step for a pin that the router finds no access to (runs/eco_size_up.rst).
- The first broken copy of `make equiv-bad` ends with no answer from the equivalence checker on the 1.2 netlist. It stays as a listed miss; a second copy on a leaf cell is found (tools/README.rst).
- SRAM timing, the timing models' SRAM paths, IR drop and power rest on the SRAMs' typical-only views, so they are estimates.
- The proof of the context buffer compares slot fields only once they were written after the last reset, with scan held off and default parameters (tests/cases/context_equiv/).

## Use

Required tools: the installed `signoff` command, which is the project's sign-off, and the tools listed in tools/README.rst. The test command, which .ci/run runs, is `make ci`: the functional sign-off checks, the flow at full size through the ECO stage, an early sign-off on the placed DEF, and the project's own checks, each with its failing case. Its branches run side by side, each into build/ci/NAME.log, which is printed when the branch ends, and build/ci/times.txt gives the time of every step. `make signoff` rebuilds every stage to GDS, writes and reads back the hand-off views, runs the whole sign-off and then the own checks (`SIGNOFF_FLAGS=--release` applies the release bars). `make views` writes the views alone (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes, pin order, macro placement script); the LEF and the pin order are also committed under views/. `make eco-size-up` runs the size-up ECO on a copy of the final database. `make hold-buffers` counts the hold buffers of the tree stage and of the final layout by the pin that they drive and by unit, and reads the clock arrivals at both ends of every scan hop. `make slot-gates` runs the bench on copies of the RTL with a slot or MERGE1 clock gate held open or shut, `make context-equiv` proves the context buffer equal to release 1.0's on Yosys and SBY, and `make latency-bad` runs both benches on copies of the RTL in which a descriptor that reads no table waits 4 cycles longer; all three are part of `make ci` and `make signoff`. For release 1.3, `make eco1-src` applies the patches in eco/eco1/ to a copy under build/eco1/src, `make eco1-synth` synthesizes it as the reference, `make eco1-layout` runs the ECO on a copy of the 1.2 final database into build/eco1/layout, `make eco1-views` writes its views into build/eco1/views, `make eco1-picture` draws the README's picture from the ECO's final DEF, `make eco1-timing` times both layouts in both modes at SS, TT and FF, `make eco1-checks`, `eco1-equiv`, `eco1-equiv-old`, `eco1-cross` and `eco1-cross-bad` run its own checks, and `make eco1-signoff` does all of that with the sign-off of `laoag_sidx_eco1` on a built 1.2 database. Make `build/` a link to a scratch folder before the first run, and keep `THREADS` the same for every call in one build folder, since the stages' stamps hold it.
