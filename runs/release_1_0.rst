Release 1.0
===========

Release 1.0 is commit c1bba62. ``make signoff SIGNOFF_FLAGS=--release`` ran
from a fresh clone of that commit, checked out beside the locked limits so
that the lock was compared, with ``build/`` linked to a new, empty folder.
Synthesis, every layout stage and the views were rebuilt, the views were
read back, the sign-off ran with the release bars (nothing may be open, and
the record is compared), and the project's own checks followed. It took
61 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1106 s
   PASS  clocks       13 of 13 items passed, 2782 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS laoag_sidx: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEF is equal byte for byte to that of the clean rebuild of commit
d626dae (runs/outline_ratio.rst), on which the further DRC draws
(runs/drc_draws.rst) and the size-up ECO (runs/eco_size_up.rst) ran. Its GDS
differs from that one only in the date stamps of the library and cell
records. The committed LEF abstract and pin order equal the rebuilt ones
(``rebuilt``, 2 of 2), and the read-back passed 21 of 21 items.

Figures
-------

The recorded figures (runs/signoff.csv) all lie within 2% of this run's.
Slack is from the sign-off with 5% OCV and the SRAMs' 10% derate. Paths
through the SRAMs, the IR drop and the power rest on typical-only SRAM views
and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release run
   * - Die
     - 207.36 x 311.04 um, 64,497 um\ :sup:`2` (goal at most 65,200)
   * - Cells at synthesis, after layout
     - 91,430, 113,657
   * - Setup WNS func, SS / TT / FF
     - +19.6 / +116.0 / +165.1 ps
   * - Hold WNS func, SS / TT / FF
     - +22.1 / +15.2 / +9.6 ps
   * - Setup WNS shift, SS / TT / FF
     - +3,666.5 / +4,103.7 / +4,345.3 ps
   * - Hold WNS shift, SS / TT / FF
     - +22.1 / +15.2 / +9.6 ps
   * - TNS
     - 0 in every mode and corner
   * - Port register skew at SS
     - 12.5 ps (bar 34.5 ps)
   * - Clock slew, worst register clock pin
     - 40.3 ps (bar 60 ps)
   * - Router violations, DRC markers
     - 0, 0
   * - Static IR drop, VDD / VSS
     - 0.58% / 0.55%
   * - Power at TT, SRAMs
     - 127.6 mW, 99.5 mW
   * - Signal wire length
     - 1,368,263 um
   * - Bench: block latency, bank access
     - 7 cycles, 4 cycles
   * - Bench: throughput, random banks
     - 4.000 descriptors/cycle (5.80 G/s), 3.641
   * - Coverage, mutants
     - 100% lines, 99.3% branches; 27 of 30, 20 of 20 in control

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Floorplan and scan targets
     - 10 of 10: die ratio 1.5000, 66.20% at the floorplan, 48 chains of 484 to 485 flops, 13 lockup latches
   * - Routed database, func and shift
     - 11 of 11 in each mode, setup +16.2 ps and hold +10.0 ps at the router's extraction
   * - Clock tree, both modes at SS and FF
     - pass: insertion 297.7 to 406.3 ps at SS, worst branch 52.2 ps (bar 60), latest SRAM clock 45.4 ps (bar 50)
   * - Four-state reset check on the netlist
     - pass, no control output unknown after reset
   * - SLVT share
     - 0.95% at synthesis, 6.95% in the final netlist (limit 35%)
   * - Scan shift
     - 48 chains shifted 1,034 times, every bit as expected
   * - View read-back and its broken copies
     - 21 of 21 on the views; 4 of 4 broken copies fail

Not checked
-----------

The deck's DRC saw 135 of the 672 windows in this run, and at least 313
with the further draws. The SRAMs have no layout, so DRC and LVS take them
as their LEF pins, and ASAP7 has no LVS deck, so LVS traced metal and vias
to the cells' pins without extracting devices. No TT timing model is
shipped. The size-up ECO was run on a copy of this layout and not kept.
