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
