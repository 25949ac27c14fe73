# Laoag-SIDX

Laoag-SIDX is the SR-MPLS binding-SID and adjacency-SID expander of one router ingress slice. Four lanes take 192-bit header descriptors, classify the active label against the global and local SID ranges, read segment lists and adjacencies from sixteen banks of SEG (256x128) and ADJ (256x32) SRAMs through a 4x16 request and 16x4 return crossbar, and emit the new label stack, 320 bits per lane. It is built flat in ASAP7 in two speed grades at SS: 689.6 ps (1.45 GHz), the layout of release 1.3, and since release 1.4 also 625 ps (1.6 GHz), `laoag_sidx_1600`, the same function laid out again on the same die with the same pins. The specification is doc/plan.rst and doc/interface.rst, the review table doc/design_review.rst, and the integration notes doc/integration.rst.

![layout of the 1.6 GHz grade](doc/images/layout_1600.png)

The picture shows the 1.6 GHz grade, `laoag_sidx_1600`, drawn by `make g1600-picture` from its final DEF (layout commit f3e7268), with cells coloured by unit. The 1.45 GHz layout of release 1.3 is drawn in doc/images/layout.png.

## Release

**Release 1.4** is commit 72b63ca. `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of it, with every stage of both grades, the ECO and every view rebuilt into an empty folder, ended `SIGNOFF PASS laoag_sidx: 30 passed; not applicable: frozen, antenna, levels, faults`, `SIGNOFF PASS laoag_sidx_eco1: 31 passed; not applicable: antenna, levels, faults` and `SIGNOFF PASS laoag_sidx_1600: 30 passed; not applicable: frozen, antenna, levels, faults` in 148 minutes, and the project's own checks that it runs on all three layouts then passed (runs/release_1_4.rst). The final DEFs of 1.2 and of the ECO equal release 1.3's byte for byte.

Release 1.4 adds the 1.6 GHz grade and changes nothing of the 1.45 GHz one. The grade is release 1.3's function: the frozen RTL with the ECO patches of eco/eco1 applied to a copy, synthesized with the unchanged script at 625 ps and laid out by the 1.2 flow on 1.3's outline, which its floorplan stage takes as fixed figures. Its own files are its constraints (generated from the 1.45 GHz file with the period replaced), the fixed floorplan stage, its layout settings (hold repair only on ends under the margin), its sign-off configuration and its committed abstract and pin order, which equal 1.3's apart from their first line. Chip integration takes its GDS, netlist, SPEF and timing models and nothing else (doc/integration.rst). The first layout at 625 ps failed sign-off on one path, where hold padding in the ECO round had made a delay cell of a scan input's port buffer; the second, without that padding, signed off (runs/first_placement_1600.rst, runs/release_1_4.rst).

Release 1.3.1 is commit 3b8ce90 (runs/release_1_3_1.rst), release 1.3 is commit 7bd18e5 (runs/eco1.rst), release 1.2 is commit 1a39320 (runs/release_1_2.rst), release 1.1 is commit 58add71 (runs/release_1_1.rst) and release 1.0 is commit c1bba62 (runs/release_1_0.rst). Each rebuilds from a clone of its commit with the same command: `git clone` this repository, `git checkout` the commit, link `build/` to an empty folder, and run `make signoff SIGNOFF_FLAGS=--release`. On the current commit, `make signoff` builds and signs off 1.2 first, then the ECO, whose layout is that of 1.3, 1.3.1 and the 1.45 GHz grade of 1.4, and then the 1.6 GHz grade.

## Targets and results

Figures come from the release run of 1.4 (commit 72b63ca): the sign-off of `laoag_sidx_eco1` on the ECO layout, which is release 1.3's and the 1.45 GHz grade, and of `laoag_sidx_1600` on the 1.6 GHz layout, with the project's own checks on both (runs/release_1_4.rst, runs/eco1.rst). SRAM timing, IR drop and power rest on typical-only SRAM views and are estimates.

| Target (specification) | Limit, 1.45 GHz / 1.6 GHz | 1.45 GHz grade (`laoag_sidx_eco1`) | 1.6 GHz grade (`laoag_sidx_1600`) |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 689.6 ps / 625.0 ps | setup +25.6 ps in func, TNS 0 | setup +5.7 ps in func, TNS 0 |
| APB clock | 100 MHz, asynchronous | 10 ns, own tree; crossings check passes | as 1.45 GHz |
| Uncertainty | setup 20 ps core, 300 ps APB; hold 8 ps | in both modes' SDC, held at every corner | as 1.45 GHz |
| I/O budgets | 250 ps in, 310 ps out, 5 ns APB | all ports timed; port register skew 14.8 ps at SS (bar 34.5 ps) | all ports timed; 12.4 ps (bar 31.25 ps) |
| Setup at SS, hold at FF, func | 0 ps | +25.6 ps, +7.3 ps (TT: +117.1, +15.8 ps) | +5.7 ps, +3.8 ps (TT: +81.5, +5.7 ps) |
| Setup at SS, hold at SS and FF, shift (100 MHz) | 0 ps | +3,603.9 ps, hold +7.3 ps at FF | +3,763.8 ps, hold +3.6 ps at SS and +4.1 ps at FF |
| Full scan | 48 balanced chains | 48 chains of 484 to 485 flops, 4 lockup latches; shift simulated through every chain | as 1.45 GHz, chains of its own |
| Clock gating | every lane and bank | 120 gates | 120 gates |
| Outline | 1.5 x width, 66% at start; die at most 65,200 um2 / 203.04 x 304.56 um | die 203.04 x 304.56 um (1.5000, 61,838 um2), 65.75% at start | the same die and core, fixed; 65.71% at start |
| Pins | descriptors west in, east out on M4 and M6; APB and scan north on M5 | 2,247 pins | the same 2,247 pins, abstract and pin order equal to 1.3's after the header |
| Routing layers | signals on M1 to M7 | nothing above M7; router violations 0 | as 1.45 GHz |
| Vt mix | SLVT at most 35% | 0.66% at synthesis of the reference, 13.25% in the final netlist | 1.19%, 20.42% |
| Static IR drop | 3% per rail, with 3.0 and 1.2 mW / 3.32 and 1.33 mW per SRAM | 0.56% (estimate) | 0.61% (estimate) |
| Bank access | at most 4 cycles | 4 cycles (bench) | 4 cycles (bench) |
| Block latency | at most 10 cycles | 7 cycles for a single-entry expansion, 11 for two entries, 3 for a descriptor that reads no table in an empty lane (bench) | the same cycles (bench at 625 ps) |
| Throughput | 5.8 / 6.4 G descriptors/s, 1.45 / 1.6 per lane | 4.000 descriptors/cycle, 5.80 G/s; 3.641/cycle with random banks | 4.000 descriptors/cycle, 6.40 G/s; 3.641/cycle with random banks |
| Cells | about 76,000 (estimate) | 64,267 in the reference netlist, 84,286 after layout (78 added by the ECO) | 63,476 at synthesis, 83,348 after layout |
| DRC and LVS | no class of error beyond a stock block's | 0 markers in the sign-off's draw; LVS passes | as 1.45 GHz |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 99.3%; 29 of 30 and 20 of 20 | the same bench: 100% and 99.3%; 29 of 30 and 20 of 20 |
| Power at the workload | none | 123.0 mW at TT (estimate) | 132.1 mW at TT (estimate) |

## Status

**Release 1.4, signed off.** Release 1.4 gave SIGNOFF PASS for all three configurations in one release run, and its own checks passed on all three layouts. Closed for 1.4: the 1.6 GHz grade `laoag_sidx_1600` with its fixed outline (review finding R28), the worst path of every group at its first placement (R29, runs/first_placement_1600.rst), its build from the ECO's patched copy with all three configurations in one `make signoff` (R30), the two-sided die goals (R33), its sign-off in func and shift at SS, TT and FF with its record rows, the project's own checks on its layout (target check, routed database in both modes, clock tree at SS and FF against 1.3's bars, four-state reset, SLVT share, scan shift through all 48 chains, view read-back), the comparison of its abstract and pin order with 1.3's (`make g1600-abstract`, which fails on copies with one pin moved), its proof (`make g1600-equiv`), its views under build/g1600/views with the LEF and pin order committed as views/laoag_sidx_1600.lef and views/laoag_sidx_1600_pins.csv, and its CI branch. Everything closed for 1.3.1 and before stays closed, and signoff/pending is empty. CI (`.ci/run` on a fresh clone, empty HOME, env -i) passed on commit 30908bc, whose build files are those of the release commit, in 19.7 minutes with the 1.6 GHz branch, against 17.8 before it, and again on commit 32b4a7f, the last before this README, in 20.4 minutes (runs/release_1_4.rst gives the time of each branch).

CI runs the function of all three configurations (the patched bench without coverage and mutants for the ECO and the 1.6 GHz grade), the clock-gate checks, the delayed copies, the 1.45 GHz flow at full size through the ECO stage with its early sign-off, own checks and proof with broken copies, the ECO on its routed database with its routed-database check and proof, and the 1.6 GHz flow through the ECO stage with its constraints check, routed-database check, early sign-off, proof and abstract comparison. It leaves to `make signoff`: the whole sign-off of the three configurations, coverage and mutants of the patched copy, the views, the other own checks of the ECO and of the 1.6 GHz layout, `make eco1-equiv-old` and both cross runs.

Known weaknesses:
- The 1.6 GHz grade meets its clock with little to spare: setup +5.7 ps at SS on `hdr_ready` into the output buffer, with the event counter behind `hdr_ready` and the `lkp_` inputs next, all port paths. Its hold is +3.8 ps at FF in func and +3.6 ps at SS in shift, thinner than 1.3's +7.3 ps, because its hold repair pads no end that meets the margin. A flat chip build that times hold across the block should leave for that. The port registers were not moved in the clock tree, since the second attempt passed; that remains the way to widen the port margins (runs/release_1_4.rst).
- The worst paths by group in the run records come from the router's own timer, which reads about 12 ps below the sign-off on these layouts.
- The no-table latency checks run each case on one lane with the other lanes idle. None runs under bank contention, with `hdr_ready` pulses of one cycle, or behind an INVALID descriptor with a next pointer or a CONTINUE, and no-table descriptors in the random traffic get no latency check. A delay of 4 cycles does not show in the cases right behind an older descriptor that is handed over 7 or more cycles after the younger one was accepted.
- The ECO's margin rests on one draw: small changes in the edit moved the tightest path, lane 3's second-entry bypass into MERGE1, by 5 ps between trials, and the script's own timing reads about 11 ps below sign-off's (runs/eco1.rst).
- Two mutants survive in 1.2 and one in the patched copy (doc/plan.rst, Verification): one changes nothing, and one holds a lane clock gate open, which only power shows.
- The layouts' slack moves far with small changes upstream, because the timing-driven repairs resize tens of thousands of cells (runs/release_1_2.rst). The 1.6 GHz layout rests on one such draw.
- The hold cells left after layout sit mostly on the lane input registers' port paths, on the short paths from them into the context buffers, and on the SRAM inputs. The scan chains take about 70 mm more wire than 1.1's.
- The sign-off's DRC checks a sample of the die in each run. On the 1.2 layout three draws passed with 131 windows each; their union was not measured, and the 1.1 layout's thirteen draws covered 383 of 651 windows, short of the 90% aimed at (runs/drc_draws.rst). The windows around the ECO's cells were not aimed at.
- The ECO round of the flow frees the held nets near a marker it cannot close for at most three further passes, and has no step for a pin that the router finds no access to (runs/eco_size_up.rst).
- The first broken copy of `make equiv-bad` ends with no answer from the equivalence checker on the 1.2 netlist. It stays as a listed miss; a second copy on a leaf cell is found (tools/README.rst).
- SRAM timing, the timing models' SRAM paths, IR drop and power rest on the SRAMs' typical-only views, so they are estimates.
- The proof of the context buffer compares slot fields only once they were written after the last reset, with scan held off and default parameters (tests/cases/context_equiv/).


## Use

Required tools: the installed `signoff` command, which is the project's sign-off, and the tools listed in tools/README.rst. The test command, which .ci/run runs, is `make ci`: the functional sign-off checks, the flow of both grades at full size through the ECO stage, an early sign-off on each placed DEF, and the project's own checks, each with its failing case. Its branches run side by side, each into build/ci/NAME.log, which is printed when the branch ends, and build/ci/times.txt gives the time of every step. `make signoff` rebuilds every stage to GDS, writes and reads back the hand-off views, runs the whole sign-off and then the own checks (`SIGNOFF_FLAGS=--release` applies the release bars). `make views` writes the views alone (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes, pin order, macro placement script); the LEF and the pin order are also committed under views/. `make eco-size-up` runs the size-up ECO on a copy of the final database. `make hold-buffers` counts the hold buffers of the tree stage and of the final layout by the pin that they drive and by unit, and reads the clock arrivals at both ends of every scan hop. `make slot-gates` runs the bench on copies of the RTL with a slot or MERGE1 clock gate held open or shut, `make context-equiv` proves the context buffer equal to release 1.0's on Yosys and SBY, and `make latency-bad` runs both benches on copies of the RTL in which a descriptor that reads no table waits 4 cycles longer; all three are part of `make ci` and `make signoff`. For release 1.3, `make eco1-src` applies the patches in eco/eco1/ to a copy under build/eco1/src, `make eco1-synth` synthesizes it as the reference, `make eco1-layout` runs the ECO on a copy of the 1.2 final database into build/eco1/layout, `make eco1-views` writes its views into build/eco1/views, `make eco1-picture` draws the README's picture from the ECO's final DEF, `make eco1-timing` times both layouts in both modes at SS, TT and FF, `make eco1-checks`, `eco1-equiv`, `eco1-equiv-old`, `eco1-cross` and `eco1-cross-bad` run its own checks, and `make eco1-signoff` does all of that with the sign-off of `laoag_sidx_eco1` on a built 1.2 database. For the 1.6 GHz grade, `make g1600-sdc` writes its func constraints from the 1.45 GHz file and `make g1600-sdc-check` fails where they are out of date, `make g1600-synth`, `g1600-place` and `g1600-layout` synthesize the patched copy and lay it out into build/g1600, `make g1600-views` writes its views into build/g1600/views, `make g1600-picture` draws its layout, `make g1600-checks` runs the own checks on it, `make g1600-abstract` compares its built abstract and pin order with 1.3's committed ones and `make g1600-abstract-fails` sees that comparison fail on moved pins, `make g1600-equiv` proves its last netlist, and `make g1600-signoff` does all of that with the sign-off of `laoag_sidx_1600`. Make `build/` a link to a scratch folder before the first run, and keep `THREADS` the same for every call in one build folder, since the stages' stamps hold it.
