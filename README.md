# Laoag-SIDX

Laoag-SIDX is the SR-MPLS binding-SID and adjacency-SID expander of one router ingress slice. Four lanes take 192-bit header descriptors, classify the active label against the global and local SID ranges, read segment lists and adjacencies from sixteen banks of SEG (256x128) and ADJ (256x32) SRAMs through a 4x16 request and 16x4 return crossbar, and emit the new label stack, 320 bits per lane. It is built flat in ASAP7 in two speed grades on one die with the same pins: 689.6 ps (1.45 GHz) at SS, `laoag_sidx_eco1`, with function version 2, and 625 ps (1.6 GHz), `laoag_sidx_1600`, with function version 3, in which a descriptor whose active TTL is 0 or 1 leaves as EXPIRED (result 5), and a field of 1,120 spare cells for later fixes in metal. Both grades are laid out whole from copies of their own sources, which carry the fixes of STATUS.core_reset at a core reset and of table reads with neither select. The specification is doc/plan.rst and doc/interface.rst, the review table doc/design_review.rst, and the integration notes doc/integration.rst.

![Layout of the 1.6 GHz grade](doc/images/layout_1600.png)

The picture shows the 1.6 GHz grade, drawn by `make g1600-picture` from its final DEF (layout commit f2fd469), with cells coloured by unit; the spare cells are among the grey cells in the centre band. The 1.45 GHz grade is drawn in doc/images/layout.png (layout commit 65a9368).

## Release

**Both grades pass their whole sign-offs on the development build; the release run from a clean clone is still open.** The fixes of STATUS.core_reset at a core reset and of table reads with neither select (review findings R39 and R40) went into both grades, and each grade was laid out whole again from its own sources (runs/fixes.rst). One whole sign-off of each grade, on the development build with `--record`, gave:

- `SIGNOFF PASS laoag_sidx_eco1: 29 passed; not applicable: frozen, antenna, levels, faults, record` (the 1.45 GHz grade, commit f2fd469, layout commit 65a9368)
- `SIGNOFF PASS laoag_sidx_1600: 29 passed; not applicable: frozen, antenna, levels, faults, record` (the 1.6 GHz grade, commit 702512b, layout commit f2fd469)

and the project's own checks passed on both layouts. Both sign-offs ran the bench of the fixes as committed in d412fbe; the tables run was made stronger after them (commit f55ff53), and the bench, coverage and mutant checks of both grades then passed again on it, with no recorded figure moved. The release run from a fresh clone (`make signoff SIGNOFF_FLAGS=--release`, three whole sign-offs) has not been run for this state. `laoag_sidx`, the release 1.2 database built from the frozen RTL, is unchanged; its last whole sign-off is the release run of 1.4 (commit 72b63ca).

Since every grade is laid out whole, the ECO stages are outside the build: ECO 1 on the 1.2 database (`flow/eco1.tcl`) and ECO 2 in metal on the spares (`flow/eco2.tcl`, configuration `signoff/laoag_sidx_1600_eco2.toml`) stay in the tree with their checks and run at commit 8971993. Their patches in eco/eco1 and eco/eco2 stay in the build, since the grades' sources are made from them.

Release 1.5 (commit 699f0bc) was not signed off: its 1.6 GHz layout with spares missed setup at SS by 2.5 ps and ECO 2 by 45.3 ps (runs/spares_1600.rst, runs/eco2.rst). Release 1.4 is commit 72b63ca (runs/release_1_4.rst), release 1.3.1 commit 3b8ce90, release 1.3 commit 7bd18e5, release 1.2 commit 1a39320, release 1.1 commit 58add71 and release 1.0 commit c1bba62. Each rebuilds from a clone of its commit: `git clone` this repository, `git checkout` the commit, link `build/` to an empty folder, and run `make signoff SIGNOFF_FLAGS=--release`.

## Targets and results

Both columns come from the whole sign-offs above and the project's own checks on the same layouts (runs/fixes.rst). SRAM timing, IR drop and power rest on typical-only SRAM views and are estimates.

| Target (specification) | Limit, 1.45 GHz / 1.6 GHz | 1.45 GHz grade (`laoag_sidx_eco1`) | 1.6 GHz grade (`laoag_sidx_1600`) |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 689.6 ps / 625.0 ps | setup +25.0 ps in func, TNS 0 | setup +11.1 ps in func, TNS 0 |
| Setup at SS / TT / FF, func | 0 ps | +25.0 / +121.9 / +159.8 ps | +11.1 / +84.3 / +124.2 ps |
| Hold at SS / TT / FF, func | 0 ps | +16.5 / +15.3 / +9.3 ps | +11.9 / +8.6 / +3.2 ps |
| Setup at SS, hold at SS / TT / FF, shift (100 MHz) | 0 ps | +3,693.4 ps, hold +16.2 / +14.1 / +9.3 ps | +3,600.6 ps, hold +9.0 / +8.6 / +3.2 ps |
| I/O budgets | 250 ps in, 310 ps out, 5 ns APB | all ports timed; port register skew 17.3 ps at SS (bar 34.5 ps) | all ports timed; 14.7 ps (bar 31.25 ps) |
| Function | ID version 2 / version 3 | version 2 with the fixes | version 3 with the fixes: TTL 0 or 1 gives EXPIRED (5) |
| Full scan | 48 balanced chains | 48 chains of 484 to 485 flops, 4 lockup latches; shift simulated through every chain | the same, chains of its own |
| Clock gating | every lane and bank | 120 gates | 120 gates |
| Outline | 1.5 x width, 66% at start; die 203.04 x 304.56 um | die 203.04 x 304.56 um (61,838 um2), 65.78% at start | the same die and core |
| Pins | descriptors west in, east out on M4 and M6; APB and scan north on M5 | 2,247 pins, abstract and pin order equal to release 1.2's after the header | the same |
| Routing layers | signals on M1 to M7 | nothing above M7; router violations 0 | as 1.45 GHz |
| Spare cells | none / a field for metal-only fixes | none | 70 groups of 16 SLVT cells, 1,120 unused; every standard cell within 14.1 um of a group |
| Vt mix | SLVT at most 35% | 0.79% at synthesis, 12.17% in the final netlist | 1.36%, 20.67% |
| Static IR drop | 3% per rail, with 3.0 and 1.2 mW / 3.32 and 1.33 mW per SRAM | 0.56% (estimate) | 0.61% (estimate) |
| Bank access | at most 4 cycles | 4 cycles (bench) | 4 cycles (bench, probes at TTL 2 and up) |
| Block latency | at most 10 cycles | 7 cycles for a single-entry expansion, 11 for two entries, 3 for a descriptor that reads no table in an empty lane (bench) | the same cycles, and 3 for an expired descriptor in an empty lane |
| Throughput | 5.8 / 6.4 G descriptors/s, 1.45 / 1.6 per lane | 4.000 descriptors/cycle, 5.80 G/s; 3.641/cycle with random banks | 4.000 descriptors/cycle, 6.40 G/s; 3.673/cycle with random banks |
| Cells | about 76,000 (estimate) | 64,288 at synthesis, 83,833 after layout | 63,651 at synthesis, 84,210 after layout, 1,120 of them spares |
| DRC and LVS | no class of error beyond a stock block's | 0 markers in the sign-off's draw; LVS passes | 0 markers in the sign-off's draw; LVS passes |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 99.3%; 28 of 30 and 20 of 20 on the bench of f55ff53 (27 of 30 in the whole sign-off) | 100% and 99.3%; 28 of 30 and 20 of 20 |
| Power at the workload | none | 122.6 mW at TT (estimate) | 132.1 mW at TT (estimate) |

## Status

Closed: the two defects, mended in `eco/fix/rtl.patch` on top of each grade's function patches (design specification, section Grades laid out whole), with the bench of the fixes in `eco/fix/tb.patch`, whose new checks alone fail on both grades' RTL without the fixes and pass with them (`make fix-cross`); both grades laid out whole from their own copies (`make g1450-layout`, `make g1600-layout`) on the fixed outline, with views whose abstract and pin order equal release 1.2's, proofs of both last netlists against their RTL, and whole sign-offs that pass; the 1.6 GHz grade's setup miss of release 1.5 (now +11.1 ps at SS) and its thin hold (now +3.2 ps at FF, from a last repair round that aims for 5 ps); the documents corrected for the port edges at a core reset, an access held through an APB reset, the full-rate mix and the reuse of an old first entry. signoff/pending is empty.

Open: the release run from a fresh clone for this state. CI (`.ci/run` on a fresh clone of 7e91db4, env -i, empty HOME, the machine otherwise idle) passed in 37.2 minutes, over the 30 minutes aimed at. Its longest chain is the 1.6 GHz grade's layout (20.4 minutes) and then its early sign-off (14.4 minutes, 13.7 of them in the exceptions check, while the two other early sign-offs ran beside it); the three function branches took 11 to 15 minutes side by side. An earlier CI run on f55ff53, with the function checks one after another and other sign-off runs on the machine, passed in 46.0 minutes. CI now runs the function checks of all three configurations (coverage and mutants for `laoag_sidx` alone), the clock-gate checks, the delayed copies and the bench of the fixes on the copies without them, the 1.2 flow at full size through the ECO stage with its early sign-off, own checks and proof with broken copies, the 1.45 GHz grade's flow with its routed-database check, early sign-off and proof, and the 1.6 GHz grade's flow with spares with its constraints check, abstract comparisons, routed-database check, spare check with its failing copy, early sign-off and proof. It leaves to `make signoff`: the whole sign-offs, coverage and mutants of the grades' copies, the views, the other own checks of the grades and the cross runs of the patches.

Known weaknesses:
- Hold at FF is thin on the 1.6 GHz grade: +3.2 ps from `u_core_regs.tbl_wdata[144]` into bank 3's ADJ macro, a path into an SRAM with typical-only views, so the figure is an estimate. The grade's last repair round aims for 5 ps of hold because the sign-off refers each port budget to a register of its own choice, which put a scan input's hold 2.9 ps below the flow's figure on the first layout (runs/fixes.rst).
- `laoag_sidx`, release 1.2's database, is built from the frozen RTL and checked with the locked bench, so it keeps both defects. No grade ships it.
- The ECO stages were not run on the new layouts. A later fix in metal on the 1.6 GHz grade's spares would start from `flow/eco2.tcl`, which was written for release 1.5's layout and its patch.
- Two mutants survive on each grade: one changes nothing, and one holds lane 3's clock gate open, which only power shows. A third, BADDR's read term taken out of bank 12's clock gate, survived the 1.45 GHz grade's whole sign-off; the tables run catches it since commit f55ff53 (runs/fixes.rst).
- The STATUS checks judge only core_in_reset for accesses that complete at edges 1 to 4 after the fall of `rst_n`, since the interface specification gives no more for them.
- The no-table latency checks run each case on one lane with the other lanes idle. None runs under bank contention, with `hdr_ready` pulses of one cycle, or behind an INVALID descriptor with a next pointer or a CONTINUE, and no-table descriptors in the random traffic get no latency check. A delay of 4 cycles does not show in the cases right behind an older descriptor that is handed over 7 or more cycles after the younger one was accepted.
- The layouts' slack moves far with small changes upstream, because the timing-driven repairs resize tens of thousands of cells (runs/release_1_2.rst). Each grade rests on one such draw.
- The sign-off's DRC checks a sample of the die in each run. On the 1.2 layout three draws passed with 131 windows each; their union was not measured, and the 1.1 layout's thirteen draws covered 383 of 651 windows, short of the 90% aimed at (runs/drc_draws.rst).
- The ECO round of the flow frees the held nets near a marker it cannot close for at most three further passes, and has no step for a pin that the router finds no access to (runs/eco_size_up.rst).
- The first broken copy of `make equiv-bad` ends with no answer from the equivalence checker on the 1.2 netlist. It stays as a listed miss; a second copy on a leaf cell is found (tools/README.rst).
- SRAM timing, the timing models' SRAM paths, IR drop and power rest on the SRAMs' typical-only views, so they are estimates.
- The proof of the context buffer compares slot fields only once they were written after the last reset, with scan held off and default parameters (tests/cases/context_equiv/).

## Use

Required tools: the installed `signoff` command, which is the project's sign-off, and the tools listed in tools/README.rst. The test command, which .ci/run runs, is `make ci`: the functional sign-off checks of the three configurations (with coverage and mutants for `laoag_sidx`), the flow of release 1.2 and of both grades at full size through the ECO stage, an early sign-off on each placed DEF, the proof of each last netlist, and the project's own checks, each with its failing case. Its branches run side by side, each into build/ci/NAME.log, which is printed when the branch ends, and build/ci/times.txt gives the time of every step. `make signoff` rebuilds every stage of release 1.2 and of both grades to GDS, writes and reads back the hand-off views, runs the whole sign-off of each configuration and then the own checks (`SIGNOFF_FLAGS=--release` applies the release bars); a verdict short of a pass on one grade still lets the rest run, and fails the target at the end. `make views` writes the views of release 1.2 alone (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes, pin order, macro placement script); the LEF and the pin order are also committed under views/. `make eco-size-up` runs the size-up ECO on a copy of the 1.2 final database. `make hold-buffers` counts the hold buffers of the tree stage and of the final layout by the pin that they drive and by unit, and reads the clock arrivals at both ends of every scan hop. `make slot-gates` runs the bench on copies of the RTL with a slot or MERGE1 clock gate held open or shut, `make context-equiv` proves the context buffer equal to release 1.0's on Yosys and SBY, and `make latency-bad` runs both function versions' benches on copies of the RTL in which a descriptor that reads no table waits 4 cycles longer.

The patches in eco/ apply to copies under build/: `make eco1-src` gives version 2 in build/eco1/src and `make eco2-src` version 3 in build/eco2/src, and `make g1450-src` and `make g1600-src` give each grade's sources with the fixes of eco/fix in build/g1450/src and build/g1600/src. `make eco1-cross eco1-cross-bad`, `make eco2-cross eco2-cross-bad` and `make fix-cross` run the benches of each patch on the RTL without and with it. For each grade (`g1450` or `g1600`), `make GRADE-synth` and `make GRADE-layout` synthesize its copy and lay it out into build/GRADE, `make GRADE-views` writes its views into build/GRADE/views, `make GRADE-picture` draws its layout, `make GRADE-checks` runs the own checks on it, `make GRADE-abstract` compares its built abstract and pin order with release 1.2's committed ones, `make GRADE-equiv` proves its last netlist, and `make GRADE-signoff` does all of that with the grade's whole sign-off. The 1.6 GHz grade also has `make g1600-sdc`, which writes its func constraints from the 1.45 GHz file, `make g1600-sdc-check`, which fails where they are out of date, `make g1600-abstract-fails`, which sees the abstract comparison fail on moved pins, and `make g1600-spares` and `make g1600-spares-fails`, which check its spare field and see that check fail on a copy without one group. The ECO 1 and ECO 2 stages, their configurations `laoag_sidx_eco1` (as ECO 1) and `laoag_sidx_1600_eco2`, and their own checks run at commit 8971993, with the make targets that its README names. Make `build/` a link to a scratch folder before the first run, and keep `THREADS` the same for every call in one build folder, since the stages' stamps hold it.
