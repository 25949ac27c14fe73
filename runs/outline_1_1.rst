Outline of release 1.1
======================

Release 1.1 gives each context-buffer slot's descriptor, first entry and
second entry a clock gate, so that their flops load without a hold mux. The
floorplan derives the core again at 66% of cells, taps and macros, and the
die at exactly 1.5 times its width.

Prediction
----------

Written from the synthesized netlist of commit 50ab04d, before its first
floorplan. Synthesis gives 67,379 cells and 39,038.8 um\ :sup:`2` (its own
count and area, macros by their Liberty area), against 91,462 cells and
41,003.1 um\ :sup:`2` for release 1.0. The hold muxes went (AO32x1 fell by
12,223), and with them the inverters on their QN feedback (INVx1 fell by
11,855). The 96 new gates add 96 ICGx1.

The floorplan of 1.0 counted 13,484.3 um\ :sup:`2` of cells and
28,089.6 um\ :sup:`2` of macros. Taking the 1,964.3 um\ :sup:`2` that
synthesis lost from the cells and running the floorplan's own arithmetic
(66%, 1.5, steps of 2.16 um in height and 0.432 um in width, taps, 2.16 um
at top and bottom) predicts:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (built)
     - 1.1 (predicted)
   * - Cells (um\ :sup:`2`)
     - 13,484.3
     - 11,520.0
   * - Core (um)
     - 205.200 x 306.720
     - 200.016 x 300.240
   * - Die (um)
     - 207.360 x 311.040
     - 203.040 x 304.560
   * - Die area (um\ :sup:`2`)
     - 64,497
     - 61,838 (4.1% less)
   * - Channel between macro pairs (um)
     - 6.333
     - 5.469

The plan's arithmetic for this change, which took away only the 12,064 hold
muxes, gave a die of 204.44 x 306.72 um (62,707 um\ :sup:`2`, 2.8% less).
The inverters that went with the muxes make the die 869 um\ :sup:`2`
smaller than that.

First floorplan
---------------

The first floorplan of commit 50ab04d gave exactly the predicted outline::

    floorplan: cells 11520.0 um2, macros 28089.6 um2, taps about 98.5 um2
    floorplan: core 200.016 x 300.240 um (height/width 1.5011), die 203.040 x 304.560 um (height/width 1.5000)
    macros: channels of 5.469 um, rows of 167.2 um from x = 1.512

Its first placement missed by 133.8 ps (ideal clocks), against 59.4 ps for
1.0, and after the tree the lane gates' enables missed by 32.2 ps. With the
slot gates below it, the lane gate's clock pin arrived 294 ps ahead of the
mean register clock at SS (422.6 ps), and its enable still took
``lkp_valid`` from the port, whose budget counts from that mean::

    Startpoint: lkp_valid[1] (input port clocked by core_clk)
    Endpoint: g_lane[1].u_gate.u_icg (rising clock gating-check end-point clocked by core_clk)
       422.6  422.6   clock network delay (propagated)
       250.0  672.6 ^ input external delay
             763.8   data arrival time
       128.8  818.4   clock network delay (propagated)
       -66.8  731.6   library setup time
             -32.2   slack (VIOLATED)

The input register moved to the free clock (commit bea48f5), so the gate's
enable takes only register outputs, and the next placement missed by 49.8 ps
before repair and met after the tree. The MERGE1 gate (commit 0d05767)
took 1,548 more hold muxes out. Its floorplan kept the die, since the
height steps by 2.16 um and the die's width follows from its height, and
narrowed the core:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1 predicted
     - 1.1 (0d05767)
   * - Cells at the floorplan (um\ :sup:`2`)
     - 13,484.3
     - 11,520.0
     - 11,229.9
   * - Core (um)
     - 205.200 x 306.720
     - 200.016 x 300.240
     - 199.584 x 300.240
   * - Die (um)
     - 207.360 x 311.040
     - 203.040 x 304.560
     - 203.040 x 304.560
   * - Utilization at the floorplan
     - 66.20%
     - 66.12%
     - 65.75%
   * - Channel between macro pairs (um)
     - 6.333
     - 5.469
     - 5.397

The outline of 0d05767 is fixed at the 1.1 RTL freeze. The target check
passes on it (die 1.5000, utilization 65.75% within half a point of 66%).
The bank strips of placement now reach half the measured gap to the facing
macro (2.70 um), and the channels still gave every macro pin its access.
The router ended with 4 violations (a V6 cut spacing and three M6 line-end
rules) around (83, 98) um over the return crossbar, where global routing was
fullest (104% of what detailed routing can fill), and none at a macro pin.
The ECO round moved the 89 cells near them, routed 448 nets again and ended
with 0.
