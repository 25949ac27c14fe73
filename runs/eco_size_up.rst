ECO repair round mended, and a size-up ECO
==========================================

The ECO stage takes the routed database to the final one. Its repair round
runs only where routed setup or hold is negative or the router left
violations, so it has never had to run on this layout. When it was tried at
RTL freeze it left 11,600 and 11,750 router violations (the record of RTL
freeze, section "The DRC marker"). The block's first change after release
will be an ECO, so we mended the round first and then ran a size-up of 20
cells through it.

The diagnosis and the comparison of the old and new round were run on a
copy of the signed-off layout of commit 2a4024f (``route.odb`` with SHA-256
c4a06ba067c0..., ``final.odb`` with 73e86c54125c...), which has the die from
before commit 55b253d. The round then met its first real fault on the
narrower die, and the size-up was run once more on a copy of the release
database, the clean rebuild of commit d626dae (section Release database).

What was run
------------

Each run was made with the stage as committed before this change and with
the mended one, from a copy of the same database, with the Makefile's layout
command on 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - What the round has to do
   * - Unchanged path
     - ``route.odb``, clean and met
     - nothing
   * - Marker repair
     - ``route.odb`` with a router report of five markers
     - move the 145 cells within a micron of them a site aside
   * - Timing repair
     - ``route.odb`` timed with ``core_clk`` at 684.0 ps, from a scratch copy
       of the functional constraints (setup -1.7 ps)
     - route what the repair changed: 16 resized cells and 40 hold buffers
   * - Size-up
     - ``final.odb`` and its SPEF
     - route 20 cells that are each one drive stronger

The five markers are router markers from one of the trial routes described
below, at places where the signed-off layout is clean, so they drive the
round without a real fault in the layout. The old round has no entry for
hand edits, so for the size-up its steps were run in a scratch script on the
same 20 cells. The size-up itself is ``flow/eco_size_up.tcl``, run from the
layout's folder (``LAYOUT_DIR``) into a folder of its own (``ECO_DIR``).
It copies ``final.odb`` and ``final.spef`` there and writes ``final.odb``,
``final.def``, ``final.spef`` and ``eco_size_up_report.txt`` beside them, so
that ``flow/check_routed.tcl`` runs on the result with ``LAYOUT_DIR`` set to
that folder.

Cause
-----

The router takes every net of a routed design as its own. Once it has wired
the nets that an ECO changed, it checks the whole die and starts again over
all of it. With one net's wire destroyed and nothing else changed, it
rewired 2,796 nets, 2,131 of them by one added metal patch, and in each new
start it met the same 21 to 31 spacing markers, nearly all on M2, at places
that the checker passes in the database. Where a start finds pins walled in, it
does not close. In the marker repair it reported 8 APB pins on the north
edge as walled in, and 175 after the timing repair. Its last round then left
6,292 and 12,009 violations, nearly all M1 spacing and corner spacing at cell
pins across the die, and the router reported that the layout does not close.
After the timing repair they lay at 3,893 places.

.. list-table::
   :header-rows: 1

   * - Violations left by the old round
     - Marker repair
     - Timing repair
   * - M1 spacing
     - 4,939
     - 9,599
   * - M1 corner spacing
     - 1,313
     - 2,323
   * - M2 line-end rules
     - 23
     - 64
   * - Others, M2 to M5 and their vias
     - 17
     - 23

These are of the kind and size that the record of RTL freeze gives, most of
them M1 spacing, so we take them for the same fault. The earlier layout was
not rerun. Where no pin was walled in, as in the size-up, the old round
closed, but it rewired 5,101 nets to route 51. The incremental global route
itself did what it should, since it removed the wires of the nets whose pins
changed. None of the six runs in the table below left a net open at a pin.

Fix
---

The round now calls a routine in ``flow/eco_route.tcl``, which the size-up
uses too. ``eco_begin`` removes the fillers, notes each cell's master and
place, and opens the incremental global route. After the edits,
``eco_route`` locks every unchanged cell and legalizes the rest, takes as
changed every new, resized or moved cell and the cells near markers, and
destroys the wires of their signal nets and of the nets that the markers
name. It then closes the global route and makes every net that still has a
wire a special net for the router, which takes those as fixed metal. The
router therefore wires only the changed nets, with the route stage's
options, and the held nets become ordinary nets again afterwards.

A held net can still be in the way. In the marker repair a cell moved down a
row onto one held net's M1 wire, and the router could not move that wire. A held net that
the router's report names is therefore freed and routed again, for at most
three more rounds. The marker repair needed one round for that one net. The
routine then fills the rows, connects the supplies and checks with
``design_is_routed`` that every net reaches its pins. The stage now fails if
the round leaves a net open or unrouted, because the routed check only looks
for nets that have no wire.

Results on the earlier layout
-----------------------------

Nets rewired are those whose wiring in the final DEF differs from the
input's. The route times are wall times of single runs, made beside other
work on the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Round
     - Nets routed
     - Nets rewired
     - Router violations
     - Every net routed to its pins
     - Detailed route
   * - Marker repair
     - old
     - all
     - 11,164
     - 6,292
     - yes
     - 20 s
   * - Marker repair
     - new
     - 402
     - 358
     - 0
     - yes
     - 28 s and 13 s
   * - Timing repair
     - old
     - all
     - 12,679 and 40 new
     - 12,009
     - yes
     - 16 s
   * - Timing repair
     - new
     - 115
     - 66 and 40 new
     - 0
     - yes
     - 10 s
   * - Size-up
     - old
     - all
     - 5,101
     - 0
     - yes
     - 72 s
   * - Size-up
     - new
     - 51
     - 48
     - 0
     - yes
     - 7 s

The unchanged path gives the same final database as before. On the same
``route.odb``, ``final.def``, ``final.odb``, ``final.spef``, ``final.v`` and
the final report of the committed stage and of the mended one are equal byte
for byte. The DEF carries no date, so no header line had to be left out of
the comparison.

The size-up takes the 20 worst setup paths at SS in functional mode, on the
database's extracted parasitics, and sizes up one cell on each. On each path
every combinational cell that has a stronger cell of the same function and
threshold voltage is tried, and the one that gives the path most slack is
kept. Of 178 trials, 24 lost slack on their path, because the larger cell
loads the stage before it. In a trial, sizing up the slowest stage of the
worst path (an AO332x1) took that path from +3.9 to +0.1 ps. All 20 cells kept their
threshold voltage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS at SS
     - +3.9 ps
     - +17.7 ps
   * - Setup TNS at SS
     - 0
     - 0
   * - Hold WNS at SS
     - +22.5 ps
     - +22.5 ps
   * - Hold WNS at FF
     - +9.7 ps
     - +9.7 ps
   * - Router violations, fresh check
     - 0
     - 0
   * - Every net routed to its pins
     - yes
     - yes
   * - Signal wire length
     - 1,353,786 um
     - 1,353,797 um

Only the 20 cells moved, and every rewired net is one of the 51 nets on
their pins. The trials had foretold +17.9 ps on the old parasitics. The
routed check then passed in both modes on the ECO's database, 11 of 11 items
each, with setup +17.7 ps and hold +9.7 ps in func, and setup +3,680.4 ps and
hold +5.0 ps in shift. The run took 36 s and 2.9 GB.

.. list-table::
   :header-rows: 1

   * - Cell
     - Old master
     - New master
     - Path slack before (ps)
   * - ``g_lane[2].u_req._4257_``
     - INVx1_ASAP7_75t_SL
     - INVx2_ASAP7_75t_SL
     - +3.9
   * - ``g_lane[2].u_req._4249_``
     - OR2x2_ASAP7_75t_SL
     - OR2x4_ASAP7_75t_SL
     - +6.1
   * - ``g_lane[2].u_req._4079_``
     - INVx1_ASAP7_75t_SL
     - INVx2_ASAP7_75t_SL
     - +8.5
   * - ``g_lane[2].u_req._4291_``
     - INVx1_ASAP7_75t_SL
     - INVx2_ASAP7_75t_SL
     - +9.5
   * - ``rebuffer15004``
     - INVx2_ASAP7_75t_SL
     - INVx3_ASAP7_75t_SL
     - +10.8
   * - ``_14236_``
     - AND3x1_ASAP7_75t_SL
     - AND3x2_ASAP7_75t_SL
     - +10.9
   * - ``rebuffer8889``
     - INVx1_ASAP7_75t_SL
     - INVx2_ASAP7_75t_SL
     - +12.0
   * - ``_14330_``
     - OR2x2_ASAP7_75t_SL
     - OR2x4_ASAP7_75t_SL
     - +12.1
   * - ``g_lane[2].u_req._4175_``
     - INVx1_ASAP7_75t_SL
     - INVx2_ASAP7_75t_SL
     - +13.1
   * - ``_14207_``
     - AND2x2_ASAP7_75t_SL
     - AND2x4_ASAP7_75t_SL
     - +13.6
   * - ``remap34636``
     - AND4x1_ASAP7_75t_SL
     - AND4x2_ASAP7_75t_SL
     - +13.7
   * - ``rebuffer6500``
     - INVx1_ASAP7_75t_SL
     - INVx2_ASAP7_75t_SL
     - +13.8
   * - ``g_lane[2].u_req._4171_``
     - OR2x2_ASAP7_75t_SL
     - OR2x4_ASAP7_75t_SL
     - +13.9
   * - ``g_lane[1].u_req._3988_``
     - AO21x1_ASAP7_75t_SL
     - AO21x2_ASAP7_75t_SL
     - +14.2
   * - ``g_lane[1].u_req._3979_``
     - AO331x1_ASAP7_75t_SL
     - AO331x2_ASAP7_75t_SL
     - +14.2
   * - ``rebuffer8888``
     - INVx2_ASAP7_75t_SL
     - INVx3_ASAP7_75t_SL
     - +14.7
   * - ``_12698_``
     - INVx1_ASAP7_75t_SL
     - INVx2_ASAP7_75t_SL
     - +15.1
   * - ``g_lane[2].u_req._4078_``
     - AND2x2_ASAP7_75t_SL
     - AND2x4_ASAP7_75t_SL
     - +15.7
   * - ``_13696_``
     - AND2x2_ASAP7_75t_SL
     - AND2x4_ASAP7_75t_SL
     - +15.8
   * - ``g_lane[2].u_req._2710_``
     - NAND2x1_ASAP7_75t_SL
     - NAND2x2_ASAP7_75t_SL
     - +15.8

The size-up fails when the route leaves violations or open nets. With the
router's time limit cut to one second in a scratch copy of the layout
settings, it stopped as it should:

.. code-block:: text

   eco: 51 router violations, 51 nets left unrouted, design not routed
   the ECO route left 51 router violations (0 in a fresh check) and 51 unrouted nets, design not routed

Release database
----------------

The route of the narrower die left one short on M6 in lane 0's push unit
(156.92, 209.86), where the global route was fullest. That was the round's
first real fault. It moved the 36 cells within a micron of the marker and
routed their 109 nets again, which left 13 violations, then 6 after one held
net was freed. All 6 were M2 line-end rules between nets that the round had
routed itself, at two places a micron from the short. The held wires around
them left the router no way out. The round therefore also frees every held
net with a wire within a micron of a marker that it cannot close. Here that
was 174 nets, and the next pass ended with 0 violations and every net
routed, with setup +16.2 ps and hold +10.0 ps at the router's extraction.

The size-up then ran on a copy of that final database with ``make
eco-size-up``'s commands. On the worst path (to
``g_lane[2].u_push.buffer[220]``) every larger cell lost slack. The script
first stopped there, and now keeps the trial that loses least, as long as
setup WNS stays met, so that each of the 20 paths still gets its cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS at SS
     - +16.2 ps
     - +15.3 ps
   * - Setup TNS at SS
     - 0
     - 0
   * - Hold WNS at SS / FF
     - +22.5 / +10.0 ps
     - +22.5 / +10.0 ps
   * - Router violations, fresh check
     - 0
     - 0
   * - Every net routed to its pins
     - yes
     - yes
   * - Signal wire length
     - 1,369,681 um
     - 1,369,684 um
   * - Cells changed, nets routed again
     - none
     - 20, 41

Of 129 trials, 89 lost slack on their path. The 20 cells are on paths into
lane 2's output buffer (``g_lane[2].u_push.buffer``): 13 inverters (two of
them repair inverters), 5 AND2, a NAND2 and one repair buffer, each one drive
stronger with its threshold voltage kept. The routed check passed in both
modes on the ECO's database, 11 of 11 items each, with setup +15.3 ps and
hold +10.0 ps in func, and setup +3,633.8 ps and hold +10.0 ps in shift. The
run took 65 s and 3.0 GB. The size-up loses 0.9 ps of WNS, so it is not
kept, and the released layout stays as it is.

Open and unchecked
------------------

* No sign-off ran on the ECO's database. The clock tree, scan shift,
  equivalence and antenna checks were not run on it, only the routed check.
  Its slack rests on the router's extraction, which differed from the
  sign-off's by a few picoseconds at RTL freeze, and paths that touch the
  SRAMs rest on their typical-only views, so those figures are estimates.
* The router never stopped on a pin without an access point in these runs,
  so the routine has no step for it. It would stop the stage.
* On the earlier layout the marker repair ran on copied markers and the
  timing repair on a tightened clock. The only real fault so far is the
  short of the narrower die's route.
* Freeing the held nets near a marker gives the router more to route. A
  fault in a fuller area may need more than the three further passes.
