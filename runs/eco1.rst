ECO 1: reserved labels and ID version 2 (release 1.3)
======================================================

Release 1.3 is the release 1.2 layout with one functional ECO. Labels 0 to
15 no longer select table entries, a continuing second entry whose binding
label is below 16 makes the pass INVALID, and ID reads version 2. The RTL,
model, bench, constraints and flow of 1.2 are unchanged, so ``make`` still
rebuilds the 1.2 database. The change is three patches in ``eco/eco1/``,
which make applies to a copy under ``build/eco1/src``, and the script
``flow/eco1.tcl``, which edits a copy of the 1.2 final database.

The figures below come from the development build, whose 1.2 layout is
release 1.2's (DEF equal byte for byte), from the ECO script's report
(``build/eco1/layout/eco1_report.txt``) and from the sign-off run of
``laoag_sidx_eco1`` on that build with ``--record`` (commit cbb8421 and its
views), which ended::

   SIGNOFF PASS laoag_sidx_eco1: 30 passed; not applicable: antenna, levels, faults, record

SRAM timing and power rest on the typical-only SRAM views and are
estimates.

The patches
-----------

The RTL patch changes three files and adds no register::

   sidx_lane_in.sv   reserved = (label < 16);
                     alloc_binding   = ~count_zero & ~count_bad & ~reserved & global_hit;
                     alloc_adjacency = ~count_zero & ~count_bad & ~reserved & ~global_hit & local_hit;
   sidx_lane_ctx.sv  entry_b_bad |= entry_next_valid & (entry_bind_label < 16);
   sidx_apb.sv       ID_VALUE = 32'h51D0_0200 + LANES;

The reserved-label term sits on the two allocations and not on the range
hits, because the index select feeds request index registers that load
whether or not a request is made (R22). The bench and model patches were
written from the specification by another author. The bench patch changes
the six ID expectations and the one case of the ``invalid`` run whose active
label is 0, and adds the reserved-label cases to the ``invalid`` run, so the
bench keeps the twelve runs that sign-off allows.

Registers whose next state changed
----------------------------------

The sign-off's equivalence check, run on the unchanged 1.2 netlist against
the resynthesized reference (a scratch configuration that differs from
``signoff/laoag_sidx_eco1.toml`` only in its DEF and GDS), lists 198
registers whose next state differs, and no other point:

===================================  =====  ==============================================
Registers (each lane)                Count  Why
===================================  =====  ==============================================
``u_ctx.slot_binding[7:0]``          32     binding allocation
``u_ctx.slot_adjacency[7:0]``        32     adjacency allocation
``u_ctx.slot_done[7:0]``             32     a slot that reads no table is done at once
``u_req.request_binding[7:0]``       32     the request's binding flag
``u_req.request_count[3:0]``         16     new_valid
``u_req.request_waiting``            4      new_valid
``u_ctx.slot_b_bad[7:0]``            32     the second entry's invalid term
``u_push.merge_keep``,               16     the same term through the oldest slot's bypass
``merge_recirculate``,
``merge_result[2:1]``
``u_apb.apb_prdata[9:8]`` (once)     2      ID version
===================================  =====  ==============================================

Reference and goals
-------------------

The patched copy was synthesized with the unchanged script: 64,267 cells
against 64,102, with 23,242 registers in both. In the fan-in cones of the
202 registers that read the changed terms (the 198 above and
``merge_result[0]`` of each lane), the reference holds 3,506 cells and the
1.2 netlist 3,394. The goals were set from that difference, 112 cells added
and 112 x 4.09 = 458 nets routed again (3.09 input pins a cell in the
reference's cones), and committed with the first version of the script
(commit f984790). The first trial of the script was already running then, and
its placement line (73 cells) had been printed; no routed figure of it had
been read.

The ECO script
--------------

The script finds every hook from the registers. The binding, adjacency and
second-entry nets are the logic nets behind the D inputs of the slot
registers, through their buffers. Synthesis shared these terms in its own
ways, though: the first trial gated only those nets, and sign-off's
equivalence check then failed on 36 registers, because the request count
read a net equal to new_valid built from the range hits, and the push unit
read the second entry's term through the complement at the bypass. The
script now evaluates each lane's logic on 256 random patterns with the
cells' Liberty functions, and cuts every net that equals one of the gated
terms (the allocations, their OR, new_valid, the second entry's term) or
its complement, unless a cut upstream already gives it its new value. Each
cut is checked again with the new term forced off and on. Where one input
of the net's driving cell alone forces the new value, the cut goes onto the
input with most setup slack on the start's timing, so that the other paths
through the cell gain no gate.

=======  =============================================================================
Lane     Cut points (net, and where the cut went)
=======  =============================================================================
0        binding (pin A of its AND2), second entry's term (complement, pin B of
         its AOI211), new_valid (output gated), adjacency (pin B of its AND3)
1        binding (pin B), second entry's term (complement, pin C of its AOI211),
         new_valid (complement, pin B of its AO21), adjacency (pin B of its NOR2)
2        binding (pin B), new_valid (output gated), second entry's term (complement,
         pin B), adjacency (pin C of its AND3)
3        binding (pin A), second entry's term (complement, pin C), new_valid
         (output gated), adjacency (pin A of its NOR2)
APB      ``apb_prdata[8]`` and ``[9]`` D inputs
=======  =============================================================================

Each lane's reserved term is the AND of the QN outputs of ``in_desc[31:16]``
(label bits 19 to 4), and its second-entry term the AND of the QN outputs of
``lret_word[119:104]`` with the continue bit ``lret_word[86]``. The taps are
grouped four by four along the registers' spread. The ID read is decoded
from the address, select, enable and write ports behind their input buffers,
the ready register and the handshake state.

New cells take free sites next to their pins. Only the fillers under a new
cell were removed (280), and 66 fillers filled the sites left over. A site
costs its distance plus 3 um for every held M1 or M2 wire over it, since the
router cannot move those. Only the nets of the new cells and the nets whose
wire ran over them were routed again, with every other net held.

Cells added, by unit and type (78 in all, 52 RVT and 26 SLVT after repair):

=====  =====  ==========================================  ================  ======================
Unit   Cells  Types                                       Place (x, y um)   Worst setup / hold (ps)
=====  =====  ==========================================  ================  ======================
lane0  16     AND4, AND5, AND2, OR2, INV                  18-85, 133-200    +33.8 / +46.0
lane1  17     AND4, AND5, AND2, OR2, INV                  14-91, 133-179    +33.2 / +55.4
lane2  16     AND4, AND5, AND2, OR2, INV                  4-93, 128-150     +27.9 / +69.9
lane3  16     AND4, AND5, AND2, OR2, INV                  19-85, 98-156     +13.8 / +45.4
APB    13     OR4, OR3, NOR2, OR2, XNOR2, AND4, INV,      54-76, 170-215    +367.1 / +110.5
              AND2, AO21
=====  =====  ==========================================  ================  ======================

By type: AND4 37, INV 12, AND2 11, OR2 7, AND5 4, OR4 3, OR3 1, NOR2 1,
XNOR2 1, AO21 1. The slacks in the last column are the ECO script's, on its
own extraction in func at SS and FF, through each cell's output. The repair
of the added cells took 26 of them to other drives or to SLVT in one round;
no old cell was resized.

Trials
------

All trials start from the 1.2 final database. The script's own timing reads
setup about 11 ps lower than sign-off's (+12.7 against +24.1 on trial 10).

======  ==============================================================  =================================
Trial   Change                                                          Result
======  ==============================================================  =================================
1       first script: every other net held                              router at 17 to 25 violations after
                                                                        10 minutes (pins behind held wires),
                                                                        stopped
2       sites priced by held M1 and M2 wire over them                   routed clean in 2 minutes; setup
                                                                        -15.6 ps (an AO21 driving nine loads)
3-4     Vt and drive repair of the added cells; taps by groups          -9.8, then +13.7 ps; sign-off's
                                                                        equivalence failed on 36 registers
5-6     cut points found by value                                       equivalence passed, frozen 6 of 6;
                                                                        -7.9 ps (sign-off +9.7), a gate on
                                                                        the bypass of the oldest slot
7       cut on the driver's input, chosen by slack after the edits      -27.0 ps (slacks of the edited,
                                                                        unplaced design)
8       slacks taken before the edits; taps through buffers below 80    135 cells, over the goal; not kept
        ps
9       buffers below 40 ps only (none), continue bit in the last AND   -1.7 ps (sign-off +9.9)
10      cut gates placed at the cell they feed                          +12.7 ps (sign-off +24.1); ports
                                                                        met logic without a buffer
11      ID logic behind the port buffers                                +7.2 ps, repair stuck on two paths
12      repair keeps a master that helps its own path                   +12.4 ps, sign-off +25.6 (kept)
======  ==============================================================  =================================

Timing
------

Sign-off's slack before (release 1.2) and after, in ps:

=====  ======  ================  ================
Mode   Corner  Setup 1.2 / 1.3   Hold 1.2 / 1.3
=====  ======  ================  ================
func   SS      +27.7 / +25.6     +17.3 / +23.1
func   TT      +116.5 / +117.1   +15.5 / +15.8
func   FF      +160.9 / +160.4   +7.4 / +7.3
shift  SS      +3,685.0 /        +17.3 / +23.1
               +3,603.9
shift  TT      +4,122.1 /        +15.5 / +15.8
               +4,070.5
shift  FF      +4,359.5 /        +7.4 / +7.3
               +4,329.8
=====  ======  ================  ================

``make eco1-timing`` times both layouts in each mode at SS, TT and FF, one
session each, with the flow's timer on each layout's own extraction, and
gives the worst slack through the added cells (ps):

=====  ======  =====================  ===============  ==========================
Mode   Corner  Setup 1.2 / 1.3        Hold 1.2 / 1.3   Added cells, setup / hold
=====  ======  =====================  ===============  ==========================
func   SS      +14.4 / +12.4          +18.0 / +24.0    +13.8 / +91.3
func   TT      +110.8 / +110.7        +16.0 / +16.0    +210.2 / +62.1
func   FF      +157.6 / +157.6        +9.2 / +9.2      +315.5 / +45.4
shift  SS      +3,653.6 / +3,568.0    +18.0 / +24.0    +3,568.0 / +94.8
shift  TT      +4,094.9 / +4,041.9    +16.0 / +16.0    +4,041.9 / +64.8
shift  FF      +4,345.9 / +4,314.5    +9.2 / +9.2      +4,314.5 / +46.0
=====  ======  =====================  ===============  ==========================

TNS is 0 in every mode and corner. The worst path at SS in func now runs
through an added cell: ``g_lane[3].u_req.lret_second_select[5]`` to
``g_lane[3].u_push.merge_recirculate``, through ``eco1_lane3_cut1``
(OR2x2_ASAP7_75t_SL, 26.2 ps) on input C of the second entry's AOI211, at
+25.6 ps. The worst hold, +7.3 ps at FF, is 1.2's own path from the input
register into the context buffer. Shift setup fell by 81 ps where the APB
read path through the new ID logic (3.35 ns of slack) is timed at 100 MHz.

What the frozen check measured
------------------------------

``frozen`` passed 6 of 6 on the 1.2 final layout: ports, pins, pin order,
outline, clock tree and placement unchanged, with 78 cells added, none
removed, moved or resized, and 261 nets routed again (the script counts 262,
with one net that the edit left without a pin pair). Both goals passed
(at most 112 and 458).

Equivalence and the cross runs
------------------------------

Sign-off's ``equiv`` proved the ECO netlist equal to the reference
register by register (6 of 6). ``make eco1-equiv`` proved it equal to the
patched RTL in 16 s, and ``make eco1-equiv-old`` found it different from
the 1.2 RTL in 101 s, first at ``apb_prdata[8]``.

``make eco1-cross`` runs both directions of the bench patch::

   eco1_cross A: PASS, 15 failing checks in 3 of 12 runs, all explained by the changed function
   eco1_cross B: PASS, all 53 new and changed checks fail, 523 failing checks in 3 of 12 runs

Direction A (the locked bench on the patched RTL) fails at the ID reads
(``ID reads 51d00204``, five checks of the registers run and one of the
workload run) and in the ``invalid`` run at its label-0 case (output
mismatches and descriptors not emitted on four lanes, and the EMITTED
counter). Direction B (the patched bench on the 1.2 RTL) fails at the ID
reads, the label-0 case and every reserved case whose outcome differs, for
example ``reserved case global 0: result 1 on lane 0, expected 0``. The
cases that behave alike in both releases (label 16, the ``lse_count``
cases, binding label 16) pass there. ``make eco1-cross-bad`` sees direction
A fail on the 1.2 RTL, where nothing changed. Release 1.3.1 added the
no-table latency checks to both benches, and direction B then fails at 133
new and changed checks with 773 lines in 5 of 12 runs, direction A as
before (see the record of release 1.3.1).

The patched bench passes all twelve runs with 1.2's counts: 4.000 and 3.641
descriptors per cycle, 7 cycles of block latency and 4 of bank access; the
11-cycle second-entry latency is held by the latency run's check and by the
reserved chain cases. Coverage is 100% of lines and 99.26% of branches;
mutants 29 of 30 (one survivor, as in 1.2) and control mutants 20 of 20.

Other figures
-------------

==============================  =====================  =====================
Figure                          Release 1.2            Release 1.3
==============================  =====================  =====================
Power at the workload, TT       123.0 mW               123.0 mW (estimate)
Static IR drop, worst rail      0.56%                  0.56% (estimate)
SLVT share, final netlist       13.23%                 13.25%
Cell area                       14,687 um\ :sup:`2`    14,695 um\ :sup:`2`
Router violations, overflow     0, 0                   0, 0
DRC (sign-off's draw)           0 markers              0 markers
==============================  =====================  =====================

The own checks passed on the ECO layout: the target check (outline, pins,
lanes, macros, 48 chains of 484 to 485, layers), the routed database in
func and shift (11 of 11 each, +12.4 ps and +9.2 ps in func), the clock
tree in both modes at SS and FF (branch skew 49.7 and 27.3 ps, as 1.2), the
four-state reset check on the ECO netlist, the SLVT share and the scan shift
through all 48 chains. The 1.3 LEF and pin order equal 1.2's but for their
header line, and the views read back 21 of 21.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a fresh clone of
commit 7bd18e5, which holds the record, beside the locked limits and with
``build/`` linked to an empty folder, rebuilt every stage of 1.2, signed it
off, then built the patched copy, the reference, the ECO and the 1.3 views
and signed them off, in 101 minutes::

   SIGNOFF PASS laoag_sidx: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS laoag_sidx_eco1: 31 passed; not applicable: antenna, levels, faults

The own checks that it runs then passed on both layouts, with the ECO's
timing table above, the cross runs and both equivalence runs as on the
development build. Its 1.2 final DEF equals release 1.2's byte for byte, and
its reference netlist and ECO DEF equal the development build's, so the
record taken there holds for the clean rebuild. No plain clean rebuild was
run apart from the release run: the record rows of ``laoag_sidx_eco1`` were
renewed from the development build's whole sign-off, and the release run is
the first clean rebuild of the ECO.

Not checked
-----------

The DRC draws a sample of the die in each run, and the windows around the
added cells were not aimed at. The script's timing on its own extraction is
about 11 ps below sign-off's, and small changes in the edit moved the lane 3
path by 5 ps between trials 10, 11 and 12, so the margin rests on this draw.
A descriptor that reads no table leaves after 3 cycles when the lane is
empty, while the specification gives 7 for every descriptor; neither bench
checks it, and the ECO does not change it.
