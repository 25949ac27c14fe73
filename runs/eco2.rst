ECO 2: TTL expiry in metal only (release 1.5)
=============================================

ECO 2 makes a descriptor whose active TTL is 0 or 1 leave as EXPIRED (design
specification, section Release 1.5) on the 1.6 GHz layout with spares, with
spare cells, wires and vias alone. The figures below come from the
development build: the ECO stage's report
(``build/eco2/layout/eco2_report.txt``), its plan run (``make eco2-plan``),
the own checks, the proof, and the sign-off of ``laoag_sidx_1600_eco2`` on
that build (commit 3a514b3, layout commit 2a6e1a2). SRAM timing and power rest on the typical-only SRAM views and
are estimates.

The patch
---------

The RTL patch changes four files of ECO 1's copy and adds no register::

   sidx_pkg.sv        RESULT_EXPIRED = 3'd5;
   sidx_lane_in.sv    expired = (in_desc[7:1] == 0);
                      alloc_binding   = ... & ~reserved & ~expired & global_hit;
                      alloc_adjacency = ... & ~reserved & ~expired & ~global_hit & local_hit;
   sidx_lane_push.sv  out_word.result = (merge_result == PASS && merge_count != 0 &&
                                         act_ttl[7:1] == 0) ? RESULT_EXPIRED : merge_result;
   sidx_apb.sv        ID_VALUE = 32'h51D0_0300 + LANES;

The copy, synthesized at 625 ps with the unchanged script, is the reference.
The bench and model patches were written from the specification alone. The
locked 1.2 bench and ECO 1's bench are unchanged.

Bench, cross runs, coverage and mutants
---------------------------------------

The ECO 2 bench passes its 12 runs on the ECO 2 copy at seeds 1 to 12, each
with 4.000 descriptors per cycle, block latency 7 cycles, bank access 4
cycles and 3 cycles for a descriptor that reads no table, and 3.635 to
3.678 descriptors per cycle with random banks. Without the raised TTL of the
timed probes, the latency run fails at 17 seeds of 17 and gives a bank access
of 8 cycles at 7 of them (review finding R38). In the one-bank case, the four
lanes' 32 expired descriptors each leave in 37 cycles with no conflict
counted, against 137 cycles and 378 conflicts for the same stream live.

.. list-table:: Cross runs (``make eco2-cross``, seed 1)
   :header-rows: 1
   :widths: 40 15 45

   * - Direction
     - Failing checks
     - Where
   * - version 2 bench on the ECO 2 RTL
     - 3,626 in 12 runs
     - 3,578 descriptors with TTL 0 or 1 that left as result 5, 7 ID reads
       (``ID: 000 reads 51d00304, expected 51d00204``), 41 that follow from
       those rejected outputs, in runs that rejected such a descriptor
   * - ECO 2 bench on the version 2 RTL
     - 4,942 in 12 runs
     - all 263 listed new and changed checks, e.g. ``expired case TTL 1,
       one-entry label, lse_count 2: result 1 on lane 0, expected 5``

``make eco2-cross-bad`` sees the first direction report that no check failed
on the version 2 RTL. The sign-off's coverage of the ECO 2 copy is 100% of
lines (712) and 99.27% of branches (271 of 273), and its mutants are 29 of
30 and 20 of 20. The survivor is ``g_lane[3].gate_enable`` stuck at 1, as in
1.2 and ECO 1, which only power shows. None of the 50 drawn mutants fell in
the new logic, and no second draw was run.

Cut points and spares
---------------------

In each lane the stage evaluates the logic on 256 random patterns and takes
every net equal to an allocation, their OR or ``new_valid``, or a complement,
as a candidate. It then takes candidates by the setup slack that a cut would
leave until every candidate is covered (it is a cut point, or every path
from it to a register, macro or port passes through one) and the registers,
macro inputs and ports that the candidates reach get their new values. A
first choice that checked only the lane's own registers on the patterns left
paths into other logic uncut, and the proof gave no answer. Proofs of the
classifier part alone, of the output buffer part alone and of the ID part
alone then passed with the covering rule, and so does the whole patch.

.. code-block:: text

   cut points, lane 0 classifier: _08518_ (on pin A of _13043_), _08627_ (on pin B of _13152_), g_lane[0].u_req._2243_ (on pin B of u_req._4510_)
   cut points, lane 1 classifier: net11835, net25332, net17404 (on pin A of their rebuffers), u_ctx._04967_ (output gated), u_req._2263_ (on pin C of u_req._4591_)
   cut points, lane 2 classifier: _09653_ (on pin B of _14178_), u_req._1568_ (on pin C of u_req._3853_), u_ctx._04967_ (output gated), net27572
   cut points, lane 3 classifier: net11842, u_req._1883_ (complement, on pin B of u_req._4190_), net27570, u_ctx._04967_ (output gated)
   cut points, lane L output buffer: the QN nets of merge_result[0] and merge_result[2]
   cut points, apb: bit 8 data input u_apb._0394_, bit 9 data input u_apb._0409_

The patch takes 165 spares in 45 groups:

.. list-table:: Spare cells used
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - NAND2x1, NOR2x1, INVx2
     - 46, 33, 33
     - the AND of the TTL bits in each lane and at each output buffer, the
       ID read's address and handshake terms
   * - BUFx4f
     - 21
     - hauls of a term over more than 40 um, and the drive of each lane's
       term to its cut points
   * - AND2x2, OR2x2
     - 16, 7
     - the cuts, and the last gate of a term where it saves an inverter
   * - AOI22x1
     - 8
     - the recode of result bits 0 and 2 in each lane, with the fourth input
       on its TIEHI
   * - XOR2x1
     - 1
     - the handshake state of the ID read

Of the spares' 292 input pins, 241 lie within 22 um of their driver (median
12.8 um). The long ones are the hauls: the placer put the TTL bits of lanes
1 to 3 at both ends of their stripe (lane 1's bits 2, 3 and 6 at x = 2 um,
bits 1, 4, 5 and 7 at x = 166 to 178 um), and the merge registers of lane 0
lie 100 um from its result registers. The longest haul is 178.5 um, lane 1's
TTL term from x = 170 um to its cut points. The report lists each spare with
the distance of each pin to its driver or farthest load.

Targets and routing
-------------------

The plan run, before any routed run, counted 341 nets (new nets, the logic
nets joined and the tie nets of the groups taken), and the configuration's
targets were set from it: no cell added, removed, resized or moved, at most
400 nets routed again, layers V4 to M7 frozen. The first routed run showed
that the router takes a changed net's old wire out whole: 44 of the nets the
patch joins had wire on M5 and 22 on M6. The frozen layers were narrowed to
V6 and M7, with that reason in the configuration, and the later runs route
the patch on M1 to M6.

.. code-block:: text

   blockages: 877 removed over the inputs of the spares used
   tie nets: 76 routed alone in two passes under 1964 lifted blockages, 0 router violations; 1587 blockages put back, cut around the wires routed here
   routing: 356 nets routed again (0 freed neighbours), 0 router violations, 0 left unrouted, design routed
   layers changed (nets changed on each): M1 25, M2 356, M3 334, M4 219, M5 155, M6 101, V1 355, V2 334, V3 219, V4 155, V5 101
   clock nets: 2297, wiring changed on 0
   router violations in a fresh check of the written layout: 0

The tie nets of the 45 groups used are routed one sense at a time, each pass
under the lifted blockages of its own pins alone. Routed in one pass, two
TIELO wires ran over TIEHI pins, whose blockages then could not go back,
and the spare check on the ECO layout failed on those two pins; it passes
now, with 5,004 pin and layer pairs of unused spares covered.

The ECO changes 11 masks, M1 to M6 and V1 to V5, and leaves V6, M7 and every
base layer as they were. No neighbour net had to be freed. ``make
eco2-clock-wiring`` finds the 2,297 clock nets with the start's pins and
wiring, and fails on a copy with one clock wire moved by one database unit.

Timing attempts
---------------

The patch was timed before the first routed run with each new net loaded as
22 um of wire or its half-perimeter: the worst path through the spares was
-13.0 ps, lane 1's request count. The routed runs on the spare layout then
read, in the routed check's timer on their own extraction:

.. list-table:: Routed runs of ECO 2
   :header-rows: 1
   :widths: 8 52 20 20

   * - #
     - Change
     - Worst through the spares
     - Limiting path
   * - 1
     - cuts chosen by slack and covering, one NAND2 drives each lane's term
       to its cut points, routes on M1 to M4
     - -164.3 ps
     - lane 1, term into the request count (NAND2 at 275 ps)
   * - 2
     - a spare buffer drives each lane's term to its cut points
     - -120.9 ps
     - lane 1, the 178 um haul on M2 to M4 (190 ps)
   * - 3
     - routes on M1 to M6
     - -55.0 ps
     - lane 0, TTL AND into the output buffer's recode
   * - 4
     - recode as one AOI22 per bit with the TTL AND last
     - -51.6 ps
     - lane 1, term into the request count

Run 1's own report gave +15.5 ps through the spares, because the plan's
wire loads stayed on the new nets after routing; the routed check
(``make eco2-checks``) read -164.3 ps, and the stage now sets those loads in
plan runs only. Two further changes were tried and taken back: a second
buffer half way along hauls of over 100 um (-62.6 ps, the relay's delay
outweighed the shorter wire on M5 and M6), and a join of the TTL parts at
each cut point instead of one shared join (-91.6 ps, lane 2's hauled part
then fanned out over its cut points).

The limiting path of run 4 starts at lane 1's ``in_desc[1]`` (QN at 558 ps
with its 140 ps of clock-to-output on a long net), crosses the stripe as the
hauled AND of four TTL bits (644 to 768 ps), joins the three local bits at
the cut points (768 ps), is driven to the five cut points (813 ps), gates
``new_valid`` at ``u_req._4591_`` (859 ps) and reaches ``request_count[0]``
through five more gates at 1001 ps, against 950 ps required. Cutting
``new_valid`` nearer the counter is not possible with an AND or OR, since
the counter adds it. The miss is listed in ``signoff/pending``.

.. list-table:: Patched pins, setup slack at SS in the router's timer (ps)
   :header-rows: 1
   :widths: 30 50 10 10

   * - Gate
     - Pin
     - Start
     - After
   * - lane0_cut0 to cut2
     - ``_13043_/A``, ``_13152_/B``, ``u_req._4510_/B``
     - 136 to 176
     - 23 to 62
   * - lane1_cut0 to cut4
     - rebuffers, ``u_ctx._07242_/Y``, ``u_req._4591_/C``
     - 70 to 317
     - -51.6 to 30.5
   * - lane2_cut0 to cut3
     - ``_14178_/B``, ``u_req._3853_/C``, ``u_ctx._07242_/Y``, rebuffer
     - 86 to 228
     - 6.6 to 91.3
   * - lane3_cut0 to cut3
     - rebuffers, ``u_req._4190_/B``, ``u_ctx._07242_/Y``
     - 74 to 137
     - -28.9 to 108.5
   * - laneL_result0, 2
     - ``u_push.merge_result[0,2]`` QN
     - 310 to 361
     - 128 to 258
   * - id_bit8
     - ``u_apb.apb_prdata[8]/D``
     - 407.1
     - 110.2

Hold through the spares is +53.4 ps at FF, and the design's hold +1.8 ps at
FF (start +2.7 ps) in the router's timer.

Sign-off
--------

The whole sign-off of ``laoag_sidx_1600_eco2`` with ``--record`` on the
build ended::

   SIGNOFF OPEN laoag_sidx_1600_eco2 (not signed off): 29 passed; open: slack; not applicable: antenna, levels, faults, record

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 673 s
           fail setup/func/SS: -0.045333 ns (at least 0), g_lane[1].u_in.in_desc[1]$_DFF_P_/QN to g_lane[1].u_req.request_count[0]$_DFFE_PP_/D; 17 of 49492 endpoints miss, by 0.3316 ns in all
   PASS  frozen       8 of 8 items passed, 329 s
   PASS  routing      6 of 6 items passed, 1570 s
   PASS  drc          3 of 3 items passed, 1485 s
   PASS  clocks       13 of 13 items passed, 2439 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=356

.. list-table:: Timing of the 1.6 GHz layout with spares and of ECO 2, sign-off (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - With spares (start)
     - After ECO 2
   * - func setup at SS / TT / FF
     - -2.5 / +75.4 / +115.7
     - -45.3 / +75.2 / +116.6
   * - func hold at SS / TT / FF
     - +9.2 / +8.2 / +1.7
     - +10.7 / +6.9 / +0.6
   * - shift setup at SS
     - +3,764.4
     - +3,656.3
   * - shift hold at SS / TT / FF
     - +9.1 / +8.2 / +1.8
     - +6.9 / +7.0 / +1.0
   * - port register skew at SS (bar 31.25)
     - 18.8
     - 17.9

The sign-off reads the limiting path 6.3 ps better than the router's timer
(-45.3 against -51.6 ps). The shift setup fell by 108 ps on the APB read of
bit 8 through the ID spares (``apb_paddr[9]`` to ``apb_prdata[8]``), far from
its limit. Hold at FF fell from +1.7 to +0.6 ps, on ``scan_in[25]`` into a
lane 1 context register's scan input, a path with no cell of the patch; why
it moved was not traced. It still passes. Power at the
workload is 133.1 mW at TT and the static IR drop 0.61% (estimates), with
the spares' leakage. The rows of ``laoag_sidx_1600_eco2`` in
``runs/signoff.csv`` come from this run.

Frozen check, proof and views
-----------------------------

``make eco2-equiv`` proves the ECO netlist equal to ECO 2's RTL in 20.8 s.
The views go to ``build/eco2/views`` and read back 21 of 21; the LEF and pin
order, committed as ``views/laoag_sidx_1600_eco2.lef`` and
``views/laoag_sidx_1600_eco2_pins.csv``, equal 1.3's after the header line.

Not checked: ECO 2 at TT in the stage's own timer, and a second mutant draw.
