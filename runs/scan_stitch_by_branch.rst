Trial: scan chains stitched by clock branch
===========================================

The 1.1 layout has 12,069 hold buffers against 4,131 in 1.0, and most of the
new ones sit on scan inputs. The stitching walks each chain's strip by
place, so a chain often passes from a flop behind one slot gate to a flop
behind another. The clocks of two such branches differ by up to about
30 ps at FF, and the scan path between them has no logic, so it needs hold
delay. After the clean rebuild's tree stage, 6,499 of the 8,920 hold
buffers in the database drive a scan input, 5,149 of them that of a
context-buffer or input register, and 1,834 a data input.

We tried, on a copy of the release 1.1 build (its synthesis and placement,
commit 58add71), an order that keeps the walk but groups the flops of one
clock branch together within each 10.8 um of it. The change is
``runs/scan_stitch_by_branch.patch``, applied to ``flow/scan_stitch.tcl``
with ``git apply``, and the window is given as ``STITCH_WINDOW=10.8``. We
ran it to global route only. It was not kept, because release 1.1 was
already built and signed off, and the setup slack came out lower.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 stitching
     - By branch, 10.8 um
   * - Hold buffers added by the tree stage
     - 8,886
     - 3,549
   * - Cells after the tree stage, taps included
     - 92,983
     - 88,669
   * - Setup after the tree, estimated wires
     - +14.9 ps
     - -18.1 ps (``hdr_ready`` into the output buffer)
   * - Setup, hold at global route
     - +15.2 ps, +8.6 ps
     - +1.9 ps, +9.2 ps
   * - Global route wire length
     - 1,493,893 um
     - 1,510,381 um
   * - Lockup latches, chain lengths
     - 13, 484 to 485
     - 13, 484 to 485

The grouping saves about 60% of the tree stage's hold buffers for 1.1% more
wire. The loss of setup slack lies on the output buffer's ``hdr_ready``
path, the block's known worst, which moved with the new placement, and
was not studied further. Detailed routing, the sign-off and the scan
shift simulation were not run on this order.
