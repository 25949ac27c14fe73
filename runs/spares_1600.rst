Spare field of the 1.6 GHz grade
================================

Release 1.5 gives ``laoag_sidx_1600`` a field of spare cells for late fixes
in metal (design specification, section Release 1.5). The grade is laid out
again from its 1.4 netlist with the spare step after global placement and
the tie nets routed last. The figures below come from the development build
at commit de7e008 (layout commit bfd7cf4, whose stage inputs are those of
commit 4b22f85), from the layout stages' own reports, from
``flow/path_groups.tcl`` on the stages' databases, and from the two whole
sign-offs of ``laoag_sidx_1600`` on that build. SRAM timing and power rest on the
typical-only SRAM views and are estimates.

The field
---------

The spare step found one band of rows, 199.58 x 130.14 um, and placed 10 x 7
groups at a pitch of 19.96 x 18.59 um, 1,120 SLVT cells in all:

.. code-block:: text

   spares: band 0: 199.58 x 130.14 um at (1.728, 87.210), 10 x 7 groups, pitch 19.96 x 18.59 um
   spares: 70 groups, 1120 cells, 5880 blockages (M1, V1 and M2 over each input pin)

.. list-table:: Spare cells by type
   :header-rows: 1
   :widths: 40 20

   * - Cell
     - Count
   * - NAND2x1, NOR2x1
     - 210 each
   * - INVx2
     - 140
   * - AND2x2, OR2x2, XOR2x1, AOI22x1, OAI21x1, BUFx4f
     - 70 each
   * - TIELOx1, TIEHIx1
     - 70 each

The route stage routed every other net first, then the 140 tie nets alone
under lifted blockages with no router violation, and put 5,188 blockage
pieces back cut around the tie wires. The final layout's spare check
(``make g1600-spares``) reads:

.. code-block:: text

   PASS nearest: 82287 standard cells, largest distance to the nearest group 14.1 um at (160.2, 124.3) (limit 15.0 um)
   PASS third: largest distance to the third nearest group 22.6 um more than 20 um inside the band (limit 23.0 um), 31.0 um over all cells
   PASS blockages: 5880 pin and layer pairs of unused spares, 843 taken by their own tie wire, 0 with neither a blockage nor the tie wire; 5188 blockages in the layout
   check_spares: PASS

A cell at a corner of the band is 31.0 um from its third nearest group,
since the grid has no group beyond the band's edge. With one group
(``spare_b0c04r03``) removed from a copy, the check fails on the nearest
distance (``make g1600-spares-fails``).

Utilization and threshold voltage
---------------------------------

The netlist is 1.4's (63,476 cells, 65.71% of the core with taps at the
start). The field is 1,120 cells of 102 um2, 0.17 points of the core, and
the layout stands at 70.49% after the repairs at placement, against 70.21%
for 1.4 without spares. SLVT is 1.19% of the cells at synthesis, as in 1.4.

Clock tree and threshold voltage after layout
---------------------------------------------

The tree is built anew for the placement with spares. The own clock tree
check and the sign-off's clocks check read, against 1.4's:

.. list-table:: Clock tree of the grade with spares, func (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.4
     - With spares
   * - insertion delay at SS, over all sinks
     - 340.6 to 451.4
     - 349.7 to 467.3
   * - insertion delay at FF, over all sinks
     - 189.3 to 255.3
     - 191.8 to 259.8
   * - mean at the registers, SS / FF
     - 384.8 / 215.5
     - 386.2 / 215.8
   * - worst skew inside one branch at SS (limit 60)
     - 37.6
     - 50.3
   * - port register skew at SS (bar 31.25)
     - 12.4
     - 18.8

SLVT is 27.08% of the final cells (limit 35%), against 20.42% in 1.4; the
1,120 spares account for 1.3 points of it, and the repairs of this placement
for the rest.

Attempts at setup
-----------------

The first layout with spares (attempt 1) routed without violations and
ended at -6.2 ps at SS in the router's timer. Its sign-off failed setup at
SS by 2.5 ps on five endpoints, all ``hdr_ready[0]`` into lane 0's output
buffer (-6.8 ps in all), and passed every other check:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 877 s
           fail setup/func/SS: -0.002477 ns (at least 0), hdr_ready[0] to g_lane[0].u_push.buffer[277]$_DFFE_PP_/D; 5 of 49492 endpoints miss, by 0.006831 ns in all

The path runs from the port's buffer at x = 200 um through the select tree
to a register at x = 73 um (0.222 ns of data path), and the capture clock
arrives 58 ps before the register that the port budget counts from (the
register nearest the mean clock arrival). In 1.4 the same group closed at
+5.7 ps, so the spare field took about 8 ps from it through the new
placement. Three attempts followed:

.. list-table:: Attempts at the setup miss
   :header-rows: 1
   :widths: 8 42 25 25

   * - #
     - Change (commit)
     - Router's timer, final
     - Outcome
   * - 1
     - spare field as planned (4b22f85)
     - -6.2 ps
     - sign-off -2.5 ps at SS, the best
   * - 2
     - repair may spend ten times the area per point of the period, since
       the tree's repair stopped on its area trade-off (10b88d8)
     - -11.0 ps
     - worse; the tree stage's repair still stopped, taken back
   * - 3
     - each lane's output-buffer registers held to the east 20 um beside
       their pins, to shorten the ``hdr_ready`` select tree (5833b5a)
     - none
     - global routing overflowed, the tree stage ended at -36 ps
   * - 4
     - a second repair round in the ECO stage where the first leaves setup
       short (bfd7cf4)
     - -6.2 ps
     - 24 cells changed, nothing gained; taken back

The layout that is kept is attempt 1's flow, rebuilt (final DEF equal byte
for byte to attempt 1's). Its miss is listed in ``signoff/pending``. Its
first whole sign-off failed ``record`` as well, on the wire length, 3.9% over
1.4's recorded figure, which the routing check then renewed with
``--record``. The second whole sign-off, at commit 1130538, ended::

   SIGNOFF OPEN laoag_sidx_1600 (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, levels, faults

The attempts that remain are the ones 1.4 named: moving the port registers'
clock later in the tree, within the sign-off's port-register bar, or an RTL
change that halves the loads of ``hdr_ready`` (review finding R32).

Worst path by group
-------------------

Setup at SS in func mode, read by ``flow/path_groups.tcl``: placed with ideal
clocks, after the tree with estimated wires, and routed after the ECO stage
on its extraction, beside 1.4's routed figures (``runs/first_placement_1600.rst``).
The router's timer reads 0.4 ps below the sign-off on the worst path here
(-2.9 against -2.5 ps).

.. list-table:: Worst setup slack by group at SS (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - 1.4 routed
     - placed
     - tree
     - routed
   * - ``lkp_`` inputs
     - +11.6
     - +21.1
     - +1.5
     - +26.9
   * - ``lkp_ready`` output
     - +36.8
     - +44.2
     - +9.4
     - +39.1
   * - ``hdr_ready`` input
     - +1.1
     - +14.3
     - -11.0
     - -2.9
   * - ``hdr_valid``, ``hdr_desc`` outputs
     - +15.9
     - +21.3
     - +7.3
     - +16.7
   * - into the macros
     - +72.4
     - +106.0
     - +70.9
     - +60.2
   * - out of the macros into BRD
     - +224.8
     - +237.3
     - +179.5
     - +215.6
   * - arbiter into BADDR
     - +37.2
     - +40.0
     - +16.8
     - +25.5
   * - return crossbar into LRET
     - +60.3
     - +34.2
     - +35.2
     - +71.5
   * - LRET into MERGE1
     - +38.5
     - +13.9
     - +2.4
     - +33.3
   * - context buffer and others into MERGE1
     - +30.8
     - +13.9
     - +2.4
     - +30.9
   * - into OUT
     - +1.1
     - +14.3
     - -11.0
     - -2.9
   * - registers of ``u_core_regs``
     - +4.1
     - +15.5
     - +0.6
     - +13.2
   * - APB ports and registers
     - +315.3
     - +367.8
     - +320.1
     - +359.0

Every internal group keeps more than 20 ps. The ``hdr_ready`` group into the
output buffer is the one that misses, as in 1.4 where it was the tightest.

Not checked here: the layout with spares at TT in the router's timer, and
the attempts' hold at FF beyond the stage reports.
