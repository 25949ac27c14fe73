=========================
Laoag-SIDX design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
recomputed its budgets. Findings R1 to R17 came from that review, and cases
C1 to C5 from a second pass over the fixed plan. Findings R18 to R21 came
from the review of release 1.1, which put the context buffer's slot fields
and the push unit's MERGE1 registers behind clock gates. Findings R22 to
R26 came from the review of the plan for release 1.3, a functional ECO on
the 1.2 layout that keeps the special-purpose labels out of the tables.
Finding R27 came from writing the testbench patch of release 1.3, and
release 1.3.1 fixes it in the specification. Findings R28 to R33 came from
the review of the plan for release 1.4, a second speed grade at 1.6 GHz
built from the 1.3 sources on the 1.3 outline, and findings R34 to R38 from
the review of the plan for release 1.5, spare cells and a metal-only ECO.
Findings R39 and R40 are two defects of the RTL found with directed cases
at the ports, which both grades now mend (design specification, section
Grades laid out whole).
Each fix below is part of the specification, and each row names the
testbench run or the layout run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Lane 0 streams chains A, B, C. A's continuation loses to a table
       write and goes to a single retry register. B's return then brings a
       second continuation, and C's return overwrites LRET, so B's next
       pointer is lost and the lane hangs.
     - Serious
     - A 4-entry continuation queue per lane, oldest first and ahead of new
       requests, with the direct path from LRET when it is empty.
     - ``test=contention``
   * - R2
     - Four lanes on uniformly random banks collide in 33% of cycles, and
       in-order issue gives 3.63 descriptors per cycle, short of one per
       lane per clock.
     - Serious
     - Even bank load is defined as every lane on a different bank in every
       cycle with equal shares, the load that the target names. The
       workload must show 4.000, and the random-bank rate is reported as a
       figure of its own.
     - ``test=workload``, ``test=random``
   * - R3
     - Chain A at edge 0 and single-entry B to H at edges 1 to 7. A leaves
       at edge 11 and B at 12 (latency 11), and with 8 slots acceptance
       stops for edges 8 to 11.
     - Serious
     - None to the buffer, because the stated rates hold with about 8
       slots and 12 slots would cost about 7,000 flops. The mixed-chain
       cost is specified, and waiting behind an older chain counts as
       contention.
     - ``test=chains``
   * - R4
     - Moving the global range from base 16000 to 24000 takes two APB
       writes and two handshakes, and labels 24000 to 24999 reach the old
       lists for at least 29 core cycles.
     - Serious
     - Shadow registers for both ranges and one commit command, applied at
       one edge. A descriptor uses the ranges in force at its
       classification.
     - ``test=tables``
   * - R5
     - After a core reset alone the APB copy of the ranges reads as
       programmed while every label passes through. A toggle handshake
       replays the last command after a core reset.
     - Serious
     - Ranges in force live only in the core and are read back through the
       handshake. A sticky status bit reports a core reset. The handshake
       is four-phase, each half is also reset by the other side's reset,
       and each reset's minimum length comes from the slower clock.
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``
   * - R6
     - ``rst_n`` falls just before an edge with ``lkp_valid`` and
       ``lkp_ready`` high. The lookup stage retires the descriptor while
       the input register resets. An APB write in its access phase fares
       the same.
     - Serious
     - Reset assertion is synchronized too, and the port handshake outputs
       are held low from one edge before the logic reset until one edge
       after it.
     - ``test=reset_core``, ``test=reset_apb``
   * - R7
     - A gated-off bank or lane sees no edge during reset and keeps its
       state. A gated arbiter copy in an idle lane drifts from its bank,
       giving a duplicate return or a return that never comes.
     - Serious
     - Reset forces every clock gate open, with ``scan_en`` as test enable.
       Bank arbiters and all copies run ungated and reset together, and an
       RTL assertion checks every copy against its bank.
     - ``test=contention`` (idle lane), the assertion in every run, the
       four-state reset simulation
   * - R8
     - With the output register advanced on last cycle's ready, a ready
       high at edges e and e+1 after a stall delivers one descriptor
       twice, and a fall of ready drops one.
     - Serious
     - A two-entry output buffer per lane. ``hdr_ready`` feeds only its
       registers, and ``hdr_desc`` leaves from the head register of the
       pair.
     - ``test=stalls``
   * - R9
     - Over the macro rows only M6 runs horizontally, 1,312 tracks on 84 um
       before straps, against 900 to 1,070 wires for a per-row return
       stage, the request broadcast and the write bus.
     - Serious
     - The return crossbar is a grid. Bank words run vertically across the
       band on M3, M5 and M7 (about 2,800 of 13,200 tracks), and each lane
       accumulates its own 160 bits along its stripe.
     - congestion map of the first global route (runs/first_placement.rst)
   * - R10
     - Six channels share 38 um of a 206 um row, and rows under 14 um
       beside macros get no taps. Moving ADJ stacks inward would block two
       lane stripes, and the stated orientations were wrong.
     - Minor
     - Bank logic moves to strips at the inner edges of the rows. Channels
       carry routing only, under placement blockages, with halos of 1 um or
       less. Any orientation that keeps the pin edge vertical is allowed,
       and the north pins cross the macros on M5.
     - ``make check-targets`` (halos, channels, macro orientation)
   * - R11
     - At FF the macro inputs need about 63 ps of hold against about 20 ps
       of clock to output and wire, on up to 2,880 pins.
     - Minor
     - 4,000 to 8,000 hold buffers are in the cell and area budgets and in
       the bank strips.
     - sign-off slack, hold at FF in both modes (runs/rtl_freeze.rst)
   * - R12
     - The port budget gave only the input figure, 420 ps. Outputs have
       689.6 - 310 - 20 = 360 ps.
     - Minor
     - Both budgets are specified, and the output buffers sit at the east
       pins.
     - sign-off slack on the port paths in func (runs/rtl_freeze.rst)
   * - R13
     - Counts of 5 to 7, a continuation without a stored binding label, a
       next pointer to its own index, a stored binding label equal to the
       active label, and endless recirculation (TTL is copied) were
       undefined.
     - Minor
     - Each gives INVALID, and a pass count in the metadata stops
       recirculation at the pass limit.
     - ``test=invalid``, ``test=chains``
   * - R14
     - In 20-bit arithmetic, base 0xFFF00 with size 4096 makes labels
       0x000 to 0xEFF binding SIDs.
     - Minor
     - Bounds are compared in 21 bits, size 0 is empty, and a commit of a
       range past label 2\ :sup:`20` - 1 is refused.
     - ``test=tables``
   * - R15
     - A write to a list's second entry lands between the chain's two
       reads, which are 4 or more cycles apart.
     - Minor
     - The same-cycle order (table port first) is specified, and software
       replaces lists make-before-break.
     - ``test=chains``
   * - R16
     - In shift, with ``pclk`` and ``clk`` free-running, the link between
       the APB registers and a core chain is an untimed hold race of some
       200 to 300 ps.
     - Minor
     - In scan mode the APB registers take ``clk`` through the clock mux,
       and a lockup latch sits where a chain passes between trees.
     - ``make scan-shift`` on the routed netlist, and sign-off slack in
       shift (runs/rtl_freeze.rst)
   * - R17
     - The APB side learns of a core reset two to three APB cycles late on
       assertion and on release, and the plan did not say what an access
       sees meanwhile.
     - Minor
     - The windows and the outcome of an access in each are specified.
     - ``test=reset_core``
   * - C1
     - A continuing list of A (4 labels) and B (4 labels, binding label L)
       followed by C would silently lose its eighth label, since only seven
       read labels fit under L.
     - Serious
     - A continuing pass carries at most seven labels read, and eight give
       INVALID. The stored binding label must select the entry at the
       continuing entry's next pointer.
     - ``test=invalid`` (nine-label list), ``test=chains`` (seven labels per
       pass)
   * - C2
     - Switching a binding SID's first entry with two commands can pair new
       labels with the old egress.
     - Serious
     - One table command writes SEG and ADJ in the same bank cycle, and
       software uses it for every first entry.
     - ``test=tables``
   * - C3
     - A core reset too short for the handshake lets an interrupted range
       commit run again after the reset.
     - Serious
     - ``rst_n`` low for at least 8 ``pclk`` periods with both clocks
       running, derived from the APB synchronizer, the clearing of the
       request and its return through the core synchronizer.
     - ``test=reset_core`` (commit in each handshake phase)
   * - C4
     - A core reset during a table or counter read could change the data
       that APB returns without error.
     - Minor
     - The core's read word is not reset and loads only for a read command.
       An access returns the correct data or ``PSLVERR``.
     - ``test=reset_core`` (reset in each phase of a read)
   * - C5
     - A range switch while packets recirculate could give a packet half
       of the old list and half of the new.
     - Serious
     - None in hardware. Software uses fresh stored binding labels for new
       lists and keeps the old ones mapped to their old entries until every
       recirculating packet has returned.
     - ``test=chains`` (range switch with results fed back)
   * - R18
     - A slot gate has no hold mux behind it. Held open, it reloads its
       slot at every lane edge, so descriptor A allocated to slot 3 leaves
       with B's handle and labels. A first-entry gate held open rewrites a
       waiting slot from the return register, which shows only when a first
       entry waits in a slot that is not the oldest.
     - Serious
     - The bench must catch every such gate. Because the bench did not
       change in 1.1, the 1.1 context buffer, with each gate taken as a load
       enable on its flops, is also proved equal to release 1.0's.
     - ``make slot-gates`` (each slot gate and the MERGE1 gate held open or
       shut, 9 faults, all caught; a first-entry gate open in slot 3 alone
       is caught by 9 of 12 runs), ``make context-equiv`` (the proof, and a
       broken copy that must fail)
   * - R19
     - The plan predicted a die of 62,707 um\ :sup:`2` (204.44 x 306.72 um,
       2.8% under 1.0) from the hold muxes alone, and the first floorplan
       must confirm it.
     - Minor
     - The synthesized netlist lost the inverters on the muxes' feedback
       too, so the floorplan's own arithmetic, written down before the run,
       gave 203.04 x 304.56 um (61,838 um\ :sup:`2`). The first floorplan
       came out exactly so, and the MERGE1 gate left the die unchanged.
     - ``runs/outline_1_1.rst``
   * - R20
     - Placement reached each bank-strip region to the middle of its
       channel with a fixed half-width of 3.13 um, half of 1.0's 6.33 um
       channel. On channels of about 5.4 um the regions of two SEG banks
       that face one channel overlap.
     - Minor
     - The half-width is half the measured gap to the macro that the pins
       face. Every other figure that placement, the macro script and the
       target check use comes from a query of the layout or from fixed kit
       pitches.
     - ``flow/place.tcl`` log (channel 5.397 um at each bank),
       ``make check-targets``
   * - R21
     - A gate's enable is due at the gate's clock pin, ahead of the flops
       behind it by the gate's delay and its subtree. The new level moved
       the lane gate's pin about 294 ps ahead of the registers, and the
       enable from ``lkp_valid`` missed by 32 ps after the tree.
     - Serious
     - The lane input register runs on the free clock, so the port's valid
       and ready leave the lane gate's enable, which now takes register
       outputs only. The remaining enable-held groups were judged by their
       enable's arrival at a would-be gate's clock pin.
     - ``runs/outline_1_1.rst`` (the missed enable), ``runs/release_1_1.rst``
       (sign-off timing, other enable-held registers)
   * - R22
     - Global range at base 0, size 4096, index base 0, local range at base
       0x40000, index base 2048, and lane 0 takes label 5. A patch that
       clears the global hit makes the index select pick 2053, which the
       free request index registers load at every lane clock edge. An ECO
       that gates only the allocations leaves them loading 5, so the
       register comparison with the resynthesized reference fails, and only
       after the whole ECO route and extraction.
     - Serious
     - The patch and the ECO script cut in at the same points: the binding
       and adjacency allocations, the second entry's invalid term and ID
       bits [15:8]. The range hits and the index select are unchanged, and
       the ECO record lists each register whose next state changed.
     - ``make eco1-equiv`` (at commit 8971993), and the sign-off's equivalence check of
       laoag_sidx_eco1
   * - R23
     - The locked bench expects ID 0x51D0_0100 + LANES and label 0 to give
       BINDING under a global range based at 0, so the ECO's bench patch
       must change existing expectations. Applied to a copy, it escapes the
       comparison of the testbench with its lock.
     - Serious
     - The bench patch is written by someone other than the RTL patch's
       author and changes only the expectations that the new function
       changes. The locked 1.2 bench must fail on the patched RTL at exactly
       those, and the patched bench on the 1.2 RTL at the new and changed
       checks. The goals on cells added and nets routed again stay in the
       ECO's own configuration, set from the reference netlist before the
       first ECO run.
     - ``make eco1-cross``, the goals in ``signoff/laoag_sidx_eco1.toml``
   * - R24
     - A register added to meet timing on the new logic is a new clock sink,
       which the kept clock tree forbids, and every place for it adds a
       cycle to the 7 and 11 cycle latencies.
     - Minor
     - No register. The added cells are sized and given another threshold
       voltage where their timing needs it, and a miss that remains is
       listed with its figure.
     - ECO timing at SS and FF in both modes (sign-off slack of
       laoag_sidx_eco1, ``runs/eco1.rst``), the frozen ``clock_tree`` check
   * - R25
     - The committed LEF and pin order carry the layout commit in their
       first line, so views committed for 1.3 fail 1.2's rebuilt check, and
       the reverse.
     - Minor
     - The ECO writes its views into ``build/eco1/views``, they are committed
       as ``views/laoag_sidx_eco1.lef`` and
       ``views/laoag_sidx_eco1_pins.csv``, and the ECO's configuration
       compares those.
     - the ``[[rebuilt]]`` entries of laoag_sidx and laoag_sidx_eco1 in one
       ``make signoff``
   * - R26
     - With ``lse_count`` 6 and active label 3 the plan gave PASS, where the
       specification gives INVALID.
     - Minor
     - The ``lse_count`` outcomes stand ahead of the reserved-label rule, and
       a label below 16 gives PASS only with ``lse_count`` 1 to 4.
     - the directed case ``lse_count`` 6 with active label 3 in
       ``test=invalid``
   * - R27
     - PASS descriptor P accepted at edge 0 into an empty lane shows
       ``hdr_valid`` after edge 3, where the latency table of releases 1.2
       and 1.3 gave 7 for every descriptor that reads at most one entry.
       No bench checked it.
     - Minor
     - The hardware is kept, since order and the bounds hold. The
       interface specification gives the latency of a descriptor that reads
       no table exactly (3 in an empty lane, otherwise right after the older
       descriptor of its lane), and the bench checks it on every lane.
     - the no-table cases of ``test=latency`` and ``test=stalls`` in both
       benches, ``make latency-bad``
   * - R28
     - The floorplan script sizes the core from the synthesized cell area
       at 66%. With 1.3's macros the core stays 199.584 x 300.240 um only
       for 11,192 to 11,287 um2 of cells. At 11,288 um2 it widens by
       0.432 um and moves the north pins, macros and M7 straps by about
       0.2 um, and from 11,773 um2 the die grows to 204.444 x 306.720 um.
       A 625 ps netlist can be larger, so the 1.6 GHz die would not drop in.
     - Serious
     - The outline was fixed at the 1.1 RTL freeze and the RTL does not
       change, so the floorplan stage of the 1.6 GHz grade takes die and
       core as fixed figures. Macros, pins and grid place from them as in
       1.3. The starting utilization is reported against 66%, and the die
       never grows.
     - ``flow/floorplan_fixed.tcl``, the target check and
       ``make g1600-abstract`` on the 1.6 GHz layout
   * - R29
     - The budget table of the plan ranked the 1.6 GHz misses wrongly and
       left the clock term out of the output row. Every path of the 1.3
       layout loses exactly 64.6 ps at 625 ps, so its worst path, lane 3's
       second-entry bypass into MERGE1 at +25.6 ps, becomes -39.0 ps, and
       the ``hdr_``, ``hdr_ready`` and ``lkp_`` port groups fail by 34 to
       37 ps with it.
     - Serious
     - The table is rebuilt from those figures. The port groups are to be
       closed in the clock tree and the internal groups by synthesis and
       placement for 625 ps, judged from the worst path of every group at
       the first placement.
     - ``runs/first_placement_1600.rst``
   * - R30
     - Folding ECO 1 into the sources would leave the 1.3 layout buildable
       only from an older commit, where the new locked limits fail.
     - Serious
     - Nothing is folded. The 1.6 GHz grade is synthesized from the ECO's
       patched copy, and ``make signoff`` signs off all three
       configurations.
     - the release run of 1.4 with three verdicts
       (``runs/release_1_4.rst``)
   * - R31
     - A registered copy of the handover for the event counter on the push
       unit's gated clock would stop with the last output and keep
       counting.
     - Minor
     - None needed in 1.4, which changes no RTL. A later change of this kind
       puts the copy on the free clock.
     - the locked bench's counter checks with the lanes idle after a drain
       (``test=workload``, ``test=latency``, ``test=random``)
   * - R32
     - Loading ``buffer[1]`` without ``!pop`` to halve the loads of
       ``hdr_ready`` changes its next state where it is not read, so a
       register-matched proof fails, and it gains about 10 ps of the 35 ps
       needed.
     - Minor
     - None needed in 1.4, which changes no RTL. A later change of this kind
       gets a sequential proof with the ``buffer_count`` invariant.
     - none in 1.4
   * - R33
     - A die area goal of at most 61,838 um2 alone passes a core derived
       from 11,051 to 11,191 um2 of cells (201.636 x 302.400 um), which
       moves every pin.
     - Minor
     - The limits bound the die's width and height from both sides.
     - the goals ``die_width_um`` and ``die_height_um`` of laoag_sidx_1600
   * - R34
     - A recode of PASS to EXPIRED before MERGE1 reads another descriptor's
       TTL, since MERGE1's own ``merge_count`` and ``merge_lse`` load at
       the same edge as ``merge_result``. Recoding from the context
       buffer's read mux instead puts about six gate levels into groups
       with 30 to 40 ps to spare.
     - Serious
     - The recode sits after MERGE1, on the output buffer's data input,
       from ``merge_result``, ``merge_count`` and ``merge_lse``, all
       register outputs and off the ``hdr_ready`` select. The RTL patch is
       written at the same point, and the spares are SLVT.
     - the ECO 2 bench's alternating expired and live descriptors on every
       lane (``test=latency``), and the ECO stage's timing of every patched
       pin (``runs/eco2.rst``)
   * - R35
     - Routing with every other net held stopped at router violations
       behind held wires in ECO 1's first trial, and fixed spares cannot
       move to free sites. The ECO round also frees held nets near a marker
       without a type filter, so a clock net could be routed again, which
       the frozen clock-tree item does not see.
     - Serious
     - Blockages on M1, V1 and M2 over every spare input from the spare
       step on, removed by the ECO only over the spares it uses. Clock
       nets are never freed, freed neighbour nets are named and counted,
       and an own check sees every clock net's wiring unchanged.
     - the ECO stage's router figures and ``make eco2-clock-wiring`` (at commit 8971993) with
       its failing copy
   * - R36
     - ECO 2 had no targets of its own, so a run that routes thousands of
       untouched nets again still passes the locked frozen items.
     - Serious
     - Targets set from the patch before the first routed run: no cell
       added, removed, resized or moved, at most 400 nets routed again, and
       frozen layers. The layers were narrowed to V6 and M7 after that run,
       with the reason in the configuration and the record.
     - the sign-off's goals and frozen check of laoag_sidx_1600_eco2
   * - R37
     - The patch is about 105 gates, not 50, and a group with only a TIELO
       cannot turn an OAI21 into a NOR2 or an XOR2 into an inverter.
     - Minor
     - Groups of 16 cells with a TIEHI, three NAND2 and three NOR2, every
       standard cell within about 22 um of three groups, and the patch
       timed before the first routed run with each new net loaded as at
       least 22 um of wire.
     - ``make g1600-spares`` (distances) and ``make eco2-plan`` (at commit 8971993)
   * - R38
     - The bench's random TTL spoils the bank-access figure under ECO 2: an
       expired probe among the latency run's single-entry probes leaves
       after 3 cycles, and the worst extra cycles become 8 against the
       locked 4.
     - Minor
     - The ECO 2 bench patch draws the TTL of every timed probe from 2 up,
       states it as the one stimulus change the function forces, and tests
       TTL 0 and 1 in cases of its own. Random traffic keeps its random TTL.
     - the ECO 2 bench at seeds 1 to 12 and ``make eco2-cross``
   * - R39
     - STATUS.core_reset is set one ``pclk`` edge after the APB side first
       sees the core in reset: a read completing at edge 5 after the fall of
       ``rst_n`` returns 0x0000_0002, and a write of 1 completing at edge 4
       after the rise clears the bit although that access was answered
       while the core was still seen in reset.
     - Minor
     - Bit 0 reads the sticky register or the synchronized core reset, and
       the clear is ignored while the early output of the APB side's
       synchronizer of ``rst_n`` is high (``eco/fix/rtl.patch``).
     - the reset run of ``eco/fix/tb.patch`` and ``make fix-cross``
   * - R40
     - A table read with neither select enables no macro, so the bank's
       clock gate is shut when BRD should load the zero word, and
       ``TREAD0`` to ``TREAD4`` take the word that a lane read from that
       bank the cycle before (about one read in seven at 4 lanes).
     - Minor
     - Two registers a bank hold the gate open for every read until BRD
       has loaded. Lane requests always select a macro, so only the table
       port met the shut gate (``eco/fix/rtl.patch``).
     - the tables run of ``eco/fix/tb.patch`` and ``make fix-cross``
