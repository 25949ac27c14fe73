# Laoag-SIDX

Laoag-SIDX is the SR-MPLS binding-SID and adjacency-SID expander of one router ingress slice. Four lanes take 192-bit header descriptors, classify the active label against the global and local SID ranges, read segment lists and adjacencies from sixteen banks of SEG (256x128) and ADJ (256x32) SRAMs through a 4x16 request and 16x4 return crossbar, and emit the new label stack, 320 bits per lane. It is built flat in ASAP7 in two speed grades at SS: 689.6 ps (1.45 GHz), the layout of release 1.3, and since release 1.4 also 625 ps (1.6 GHz), `laoag_sidx_1600`, the same function laid out again on the same die with the same pins. Release 1.5 gives the 1.6 GHz grade a field of 1,120 spare cells and makes ECO 2 on it in metal only, `laoag_sidx_1600_eco2`: a descriptor whose active TTL is 0 or 1 leaves as EXPIRED (result 5), and ID reads version 3. The specification is doc/plan.rst and doc/interface.rst, the review table doc/design_review.rst, and the integration notes doc/integration.rst.

![ECO 2 layout of the 1.6 GHz grade with the spare cells it uses ringed](doc/images/layout_1600_eco2.png)

The picture shows ECO 2's layout, `laoag_sidx_1600_eco2`, drawn by `make eco2-picture` from its final DEF (layout commit 2a6e1a2), with cells coloured by unit and the 165 spare cells that ECO 2 uses ringed; the unused spares are among the grey cells. The 1.6 GHz layout with spares is drawn in doc/images/layout_1600.png and the 1.45 GHz layout of release 1.3 in doc/images/layout.png.

## Release

**Release 1.5 is not signed off.** Its development build gave these verdicts, each from a whole sign-off of one configuration on that build (runs/spares_1600.rst, runs/eco2.rst): the grade with spares at commit de7e008 (layout commit bfd7cf4), ECO 2 at commit 3a514b3 (layout commit 2a6e1a2).

- `laoag_sidx_1600` with spares: `SIGNOFF OPEN laoag_sidx_1600 (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, levels, faults`, setup at SS short by 2.5 ps on `hdr_ready[0]` into lane 0's output buffer (5 of 49,492 endpoints, -6.8 ps in all), listed in signoff/pending after the first layout and three attempts. This is the second whole sign-off of the build, at commit 1130538; the first ended FAIL on `record` as well, since the wire length had moved 3.9% from 1.4's recorded figure, and the routing check renewed that figure with `--record` (commit aeffed8).
- `laoag_sidx_1600_eco2`: `SIGNOFF OPEN laoag_sidx_1600_eco2 (not signed off): 29 passed; open: slack; not applicable: antenna, levels, faults, record`, setup at SS short by 45.3 ps on lane 1's TTL bits into its request count (17 of 49,492 endpoints, -331.6 ps in all), listed in signoff/pending after four routed runs. Its frozen check passed: no cell added, removed, resized or moved, 356 nets routed again (target at most 400), and base layers, ports, pins, pin order, outline, clock tree, V6 and M7 unchanged. Its record rows were written by this run.

The release run that 1.5 asks for (`make signoff SIGNOFF_FLAGS=--release` from a fresh clone, four verdicts) has not been run; with two setup misses listed, its release bars cannot pass. The 1.45 GHz grade does not change: its stages and scripts are untouched, so its DEFs rebuild as release 1.3's.

**Release 1.4** is commit 72b63ca and stays the last signed-off release. `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of it, with every stage of both grades, the ECO and every view rebuilt into an empty folder, ended `SIGNOFF PASS laoag_sidx: 30 passed; not applicable: frozen, antenna, levels, faults`, `SIGNOFF PASS laoag_sidx_eco1: 31 passed; not applicable: antenna, levels, faults` and `SIGNOFF PASS laoag_sidx_1600: 30 passed; not applicable: frozen, antenna, levels, faults` in 148 minutes, and the project's own checks that it runs on all three layouts then passed (runs/release_1_4.rst). The final DEFs of 1.2 and of the ECO equal release 1.3's byte for byte.

Release 1.3.1 is commit 3b8ce90 (runs/release_1_3_1.rst), release 1.3 is commit 7bd18e5 (runs/eco1.rst), release 1.2 is commit 1a39320 (runs/release_1_2.rst), release 1.1 is commit 58add71 (runs/release_1_1.rst) and release 1.0 is commit c1bba62 (runs/release_1_0.rst). Each rebuilds from a clone of its commit with the same command: `git clone` this repository, `git checkout` the commit, link `build/` to an empty folder, and run `make signoff SIGNOFF_FLAGS=--release`. On the current commit, `make signoff` builds and signs off 1.2 first, then the ECO, whose layout is that of 1.3, 1.3.1 and the 1.45 GHz grade of 1.4, then the 1.6 GHz grade with spares, and last ECO 2 on it; a verdict short of a pass on the 1.6 GHz grade still lets its own checks and ECO 2 run, and fails the target at the end.

## Targets and results

The 1.45 GHz column comes from the release run of 1.4 (commit 72b63ca), the two 1.6 GHz columns from the whole sign-offs of the development build of 1.5 with the project's own checks (runs/spares_1600.rst, runs/eco2.rst). SRAM timing, IR drop and power rest on typical-only SRAM views and are estimates.

| Target (specification) | Limit, 1.45 GHz / 1.6 GHz | 1.45 GHz grade (`laoag_sidx_eco1`) | 1.6 GHz grade with spares (`laoag_sidx_1600`) | 1.6 GHz grade after ECO 2 (`laoag_sidx_1600_eco2`) |
|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 689.6 ps / 625.0 ps | setup +25.6 ps in func, TNS 0 | **setup -2.5 ps in func, TNS -6.8 ps, listed** | **setup -45.3 ps in func, TNS -331.6 ps, listed** |
| Setup at SS / TT / FF, func | 0 ps | +25.6 / +117.1 / +160.4 ps | -2.5 / +75.4 / +115.7 ps | -45.3 / +75.2 / +116.6 ps |
| Hold at SS / TT / FF, func | 0 ps | +23.1 / +15.8 / +7.3 ps | +9.2 / +8.2 / +1.7 ps | +10.7 / +6.9 / +0.6 ps |
| Setup at SS, hold at SS / TT / FF, shift (100 MHz) | 0 ps | +3,603.9 ps, hold +7.3 ps at FF | +3,764.4 ps, hold +9.1 / +8.2 / +1.8 ps | +3,656.3 ps, hold +6.9 / +7.0 / +1.0 ps |
| I/O budgets | 250 ps in, 310 ps out, 5 ns APB | all ports timed; port register skew 14.8 ps at SS (bar 34.5 ps) | all ports timed; 18.8 ps (bar 31.25 ps) | all ports timed; 17.9 ps |
| Function | ID version 2 / version 3 after ECO 2 | version 2 | version 2 | version 3: TTL 0 or 1 gives EXPIRED (5) |
| Spare cells | none / a field for metal-only fixes | none | 70 groups of 16 SLVT cells, every standard cell within 14.1 um of a group | 165 of the 1,120 used, 955 left |
| Metal-only change | cells added, removed, resized, moved 0; nets routed again at most 400; V6 and M7 frozen | not applicable | not applicable | 0 cells added, removed, resized or moved; 356 nets routed again; 11 masks changed (M1 to M6, V1 to V5); frozen check passes |
| Full scan | 48 balanced chains | 48 chains of 484 to 485 flops, 4 lockup latches; shift simulated through every chain | as 1.45 GHz, chains of its own | the chains of the grade with spares, shift simulated |
| Clock gating | every lane and bank | 120 gates | 120 gates | 120 gates, clock wiring unchanged |
| Outline | 1.5 x width, 66% at start; die 203.04 x 304.56 um | die 203.04 x 304.56 um (61,838 um2), 65.75% at start | the same die and core, fixed; 65.71% at start | the same |
| Pins | descriptors west in, east out on M4 and M6; APB and scan north on M5 | 2,247 pins | the same 2,247 pins, abstract and pin order equal to 1.3's after the header | the same |
| Routing layers | signals on M1 to M7 | nothing above M7; router violations 0 | as 1.45 GHz | new wires on M1 to M6; router violations 0 |
| Vt mix | SLVT at most 35% | 0.66% at synthesis of the reference, 13.25% in the final netlist | 1.19%, 27.08% | 1.17% in the reference, 27.08% (spares counted) |
| Static IR drop | 3% per rail, with 3.0 and 1.2 mW / 3.32 and 1.33 mW per SRAM | 0.56% (estimate) | 0.61% (estimate) | 0.61% (estimate) |
| Bank access | at most 4 cycles | 4 cycles (bench) | 4 cycles (bench) | 4 cycles (ECO 2 bench, probes at TTL 2 and up) |
| Block latency | at most 10 cycles | 7 cycles for a single-entry expansion, 11 for two entries, 3 for a descriptor that reads no table in an empty lane (bench) | the same cycles (bench at 625 ps) | the same, and 3 for an expired descriptor in an empty lane |
| Throughput | 5.8 / 6.4 G descriptors/s, 1.45 / 1.6 per lane | 4.000 descriptors/cycle, 5.80 G/s; 3.641/cycle with random banks | 4.000 descriptors/cycle, 6.40 G/s; 3.641/cycle with random banks | 4.000 descriptors/cycle, 6.40 G/s; 3.673/cycle with random banks (random TTL, expired descriptors included) |
| Cells | about 76,000 (estimate) | 64,267 in the reference netlist, 84,286 after layout (78 added by the ECO) | 63,476 at synthesis, 83,407 after layout, 1,120 of them spares | 63,616 in the reference netlist, 83,407 after layout, none added |
| DRC and LVS | no class of error beyond a stock block's | 0 markers in the sign-off's draw; LVS passes | 0 markers in the sign-off's draw; LVS passes | 0 markers in the sign-off's draw; LVS passes |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 99.3%; 29 of 30 and 20 of 20 | the 1.3 bench: 100% and 99.3%; 29 of 30 and 20 of 20 | the ECO 2 bench: 100% and 99.3%; 29 of 30 and 20 of 20 |
| Power at the workload | none | 123.0 mW at TT (estimate) | 133.3 mW at TT (estimate) | 133.1 mW at TT (estimate) |

## Status

**Release 1.5, open.** Closed in development: the spare step after global placement with its blockages and the tie nets routed last (`flow/spares.tcl`, `flow/route_spares.tcl`, `flow/spare_ties.tcl`), the own spare check with its failing copy (`make g1600-spares g1600-spares-fails`, review finding R37), the grade with spares laid out and signed off with its worst path by group against 1.4's (runs/spares_1600.rst), ECO 2's specification in doc/plan.rst and doc/interface.rst with findings R34 to R38 in doc/design_review.rst, its RTL, model and bench patches in eco/eco2 with both cross runs (`make eco2-cross eco2-cross-bad`), coverage and mutants of the ECO 2 copy, the metal-only stage (`flow/eco2.tcl`, `make eco2-plan eco2-layout`) with its targets set before its first routed run (R36), its frozen check (base layers, ports, pins, pin order, outline, clock tree, V6 and M7 all unchanged; no cell added, removed, resized or moved; 356 nets routed again), its proof against ECO 2's RTL (`make eco2-equiv`), the clock wiring check with its failing copy (`make eco2-clock-wiring eco2-clock-wiring-fails`, R35), the views of both layouts under their own names, and the integration notes. Open: the two setup misses below and the release run of 1.5. signoff/pending lists the two setup misses and their routed checks. CI (`.ci/run` on a fresh clone, empty HOME, env -i) passed on commit 810cc4d in 21.9 minutes; its longest branches were the function checks (20.3 minutes) and the 1.6 GHz layout followed by its early sign-off and proof (21.4 minutes). Its 1.6 GHz and ECO 2 DEFs equal the development build's byte for byte, and its 1.2 and ECO 1 DEFs release 1.3's.

CI runs the function of all four configurations (the patched benches without coverage and mutants for the ECOs and the 1.6 GHz grade), the clock-gate checks, the delayed copies, the 1.45 GHz flow at full size through the ECO stage with its early sign-off, own checks and proof with broken copies, ECO 1 on its routed database with its routed-database check and proof, the 1.6 GHz flow with spares through the ECO stage with its constraints check, routed-database check, spare check with its failing copy, early sign-off, proof and abstract comparison, and ECO 2 on its spares with its frozen check, clock wiring check with its failing copy and proof. It leaves to `make signoff`: the whole sign-off of the four configurations, coverage and mutants of the patched copies, the views, the other own checks of the ECOs and of the 1.6 GHz layout, `make eco1-equiv-old` and the cross runs of both ECOs.

Known weaknesses:
- The 1.6 GHz grade with spares misses setup at SS by 2.5 ps on `hdr_ready[0]` into lane 0's output buffer, against +5.7 ps for 1.4 without spares. The capture registers' clock arrives 58 ps before the port budget's reference register, and the select tree runs 130 um from the port. A repair with a larger area trade-off, the output-buffer registers held to the east edge (global route overflowed) and a second repair round did not close it (runs/spares_1600.rst). The port registers' clock, moved later within the sign-off's port-register bar, is the lever left. Hold at FF is +1.7 ps in func.
- ECO 2 misses setup at SS: 45.3 ps on lane 1's TTL bits into its request count, 17 endpoints, -331.6 ps in all, after four routed runs that took the router's timer from -164.3 to -51.6 ps. The placer put the TTL bits of lanes 1 to 3 at both ends of their stripes, so the expiry term crosses up to 178 um of the die before it gates `new_valid`, which the request count adds and which cannot be gated nearer the counter with an AND or OR (runs/eco2.rst). A metal-only change cannot move those registers; a layout that places them together, or a spare flop, which this field does not have, would.
- Hold at FF is thin on both 1.6 GHz layouts: +1.7 ps with spares and +0.6 ps after ECO 2, on `scan_in[25]` into a context register's scan input, a path with no cell of the patch; why it moved was not traced.
- ECO 2's own timing read +15.5 ps through the spares in its first routed run, while the plan's wire loads stayed on the new nets; the routed check read -164.3 ps. The stage now sets those loads in plan runs only, and its routed check is the figure to trust.
- The spare field's third nearest group is 31.0 um from a cell at a corner of the band, against about 22 um inside it.
- SLVT is 27.08% of the cells on the grade with spares, against 20.42% in 1.4, still under the 35% limit.
- The worst paths by group in the run records come from the router's own timer, which read 0.4 ps below the sign-off on the grade with spares and about 12 ps on the 1.4 layouts.
- The no-table latency checks run each case on one lane with the other lanes idle. None runs under bank contention, with `hdr_ready` pulses of one cycle, or behind an INVALID descriptor with a next pointer or a CONTINUE, and no-table descriptors in the random traffic get no latency check. A delay of 4 cycles does not show in the cases right behind an older descriptor that is handed over 7 or more cycles after the younger one was accepted.
- The ECO 1 margin rests on one draw: small changes in the edit moved the tightest path, lane 3's second-entry bypass into MERGE1, by 5 ps between trials, and the script's own timing reads about 11 ps below sign-off's (runs/eco1.rst).
- Two mutants survive in 1.2 and one in each patched copy (doc/plan.rst, Verification): one changes nothing, and one holds a lane clock gate open, which only power shows. None of ECO 2's drawn mutants fell in its new logic.
- The layouts' slack moves far with small changes upstream, because the timing-driven repairs resize tens of thousands of cells (runs/release_1_2.rst). The 1.6 GHz layouts rest on one such draw each.
- The hold cells left after layout sit mostly on the lane input registers' port paths, on the short paths from them into the context buffers, and on the SRAM inputs. The scan chains take about 70 mm more wire than 1.1's.
- The sign-off's DRC checks a sample of the die in each run. On the 1.2 layout three draws passed with 131 windows each; their union was not measured, and the 1.1 layout's thirteen draws covered 383 of 651 windows, short of the 90% aimed at (runs/drc_draws.rst). The windows around the ECOs' cells were not aimed at.
- The ECO round of the flow frees the held nets near a marker it cannot close for at most three further passes, and has no step for a pin that the router finds no access to (runs/eco_size_up.rst).
- The first broken copy of `make equiv-bad` ends with no answer from the equivalence checker on the 1.2 netlist. It stays as a listed miss; a second copy on a leaf cell is found (tools/README.rst).
- SRAM timing, the timing models' SRAM paths, IR drop and power rest on the SRAMs' typical-only views, so they are estimates.
- The proof of the context buffer compares slot fields only once they were written after the last reset, with scan held off and default parameters (tests/cases/context_equiv/).


## Use

Required tools: the installed `signoff` command, which is the project's sign-off, and the tools listed in tools/README.rst. The test command, which .ci/run runs, is `make ci`: the functional sign-off checks of all four configurations, the flow of both grades at full size through the ECO stage, ECO 1 and ECO 2 on their layouts, an early sign-off on each placed DEF, the frozen check of ECO 2, and the project's own checks, each with its failing case. Its branches run side by side, each into build/ci/NAME.log, which is printed when the branch ends, and build/ci/times.txt gives the time of every step. `make signoff` rebuilds every stage to GDS, writes and reads back the hand-off views, runs the whole sign-off and then the own checks (`SIGNOFF_FLAGS=--release` applies the release bars). `make views` writes the views alone (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes, pin order, macro placement script); the LEF and the pin order are also committed under views/. `make eco-size-up` runs the size-up ECO on a copy of the final database. `make hold-buffers` counts the hold buffers of the tree stage and of the final layout by the pin that they drive and by unit, and reads the clock arrivals at both ends of every scan hop. `make slot-gates` runs the bench on copies of the RTL with a slot or MERGE1 clock gate held open or shut, `make context-equiv` proves the context buffer equal to release 1.0's on Yosys and SBY, and `make latency-bad` runs both benches on copies of the RTL in which a descriptor that reads no table waits 4 cycles longer; all three are part of `make ci` and `make signoff`. For release 1.3, `make eco1-src` applies the patches in eco/eco1/ to a copy under build/eco1/src, `make eco1-synth` synthesizes it as the reference, `make eco1-layout` runs the ECO on a copy of the 1.2 final database into build/eco1/layout, `make eco1-views` writes its views into build/eco1/views, `make eco1-picture` draws the README's picture from the ECO's final DEF, `make eco1-timing` times both layouts in both modes at SS, TT and FF, `make eco1-checks`, `eco1-equiv`, `eco1-equiv-old`, `eco1-cross` and `eco1-cross-bad` run its own checks, and `make eco1-signoff` does all of that with the sign-off of `laoag_sidx_eco1` on a built 1.2 database. For the 1.6 GHz grade, `make g1600-sdc` writes its func constraints from the 1.45 GHz file and `make g1600-sdc-check` fails where they are out of date, `make g1600-synth`, `g1600-place` and `g1600-layout` synthesize the patched copy and lay it out into build/g1600, `make g1600-views` writes its views into build/g1600/views, `make g1600-picture` draws its layout, `make g1600-checks` runs the own checks on it, `make g1600-abstract` compares its built abstract and pin order with 1.3's committed ones and `make g1600-abstract-fails` sees that comparison fail on moved pins, `make g1600-equiv` proves its last netlist, `make g1600-spares` checks its spare field and `make g1600-spares-fails` sees that check fail on a copy without one group, and `make g1600-signoff` does all of that with the sign-off of `laoag_sidx_1600`. For ECO 2, `make eco2-src` applies the patches of eco/eco1 and eco/eco2 to a copy under build/eco2/src, `make eco2-synth` synthesizes it as the reference, `make eco2-plan` times the patch on the spares before routing, `make eco2-layout` makes the ECO on a copy of the 1.6 GHz final database into build/eco2/layout, `make eco2-views` writes its views into build/eco2/views, `make eco2-picture` draws the README's picture, `make eco2-checks`, `eco2-equiv`, `eco2-clock-wiring`, `eco2-clock-wiring-fails`, `eco2-cross` and `eco2-cross-bad` run its own checks, and `make eco2-signoff` does all of that with the sign-off of `laoag_sidx_1600_eco2` on a built 1.6 GHz database. Make `build/` a link to a scratch folder before the first run, and keep `THREADS` the same for every call in one build folder, since the stages' stamps hold it.
