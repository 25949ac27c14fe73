Release 1.1
===========

Release 1.1 recovers area and power. Each context-buffer slot's descriptor,
first entry and second entry, and each lane's MERGE1 registers, load through
a clock gate of their own instead of a hold mux (doc/plan.rst, Context and
output buffers). The lane input registers moved to the free clock, so that
the lane gate's enable takes register outputs only (review finding R21). The
floorplan derived the outline again from the new netlist (runs/outline_1_1.rst),
and the outline is fixed at the 1.1 RTL freeze, commit 0d05767, the last
commit that changed ``rtl/``. Nothing at the ports or in any cycle count
changed, and the bench, which is locked, gave exactly 1.0's counts.

Clean rebuild and record
------------------------

``make signoff`` ran from a fresh clone of commit ead11d4, beside the locked
limits and with ``build/`` linked to an empty folder. Every stage, view and
check ran, and only the record failed, as expected after such a change::

   FAIL  record       16 of 22 items passed, 0 s
         fail cell_area_um2: 15438, recorded as 17016 (within 340)
         fail core_area_um2: 25974, recorded as 28034 (within 561)
         fail die_area_um2: 61838, recorded as 64497 (within 1.29e+03)
         fail power_mw: 123.11, recorded as 127.23 (within 2.54)
         fail synth_cells: 64102, recorded as 91430 (within 1.83e+03)
         fail wire_length_um: 1.2936e+06, recorded as 1.3524e+06 (within 2.7e+04)
   SIGNOFF FAIL laoag_sidx (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The six figures that moved belong to the size, placement, routing and power
checks, and only these were recorded again, on the same build, with
``signoff run signoff/laoag_sidx.toml --only placement,size,power,routing
--record``. The slacks, the endpoint counts and the bench figures stayed
within 2% of 1.0's record. The rebuild's final DEF is equal byte for byte to
that of the development build of commit 0d05767, on which the pictures, the
views and the integration figures were taken. The project's own checks ran on
the same build and passed.

Release run
-----------

Release 1.1 is commit 58add71, which holds the renewed record. ``make
signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of it, beside the
locked limits, with ``build/`` linked to a new, empty folder. Synthesis,
every layout stage and the views were rebuilt, the views were read back,
the sign-off ran with the release bars, and the project's own checks
followed. It took 73 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 897 s
   PASS  mutants      2 of 2 items passed, 1679 s
   PASS  drc          3 of 3 items passed, 1694 s
   PASS  clocks       13 of 13 items passed, 2932 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS laoag_sidx: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEF is equal byte for byte to that of the plain clean rebuild, and
every figure of the report equals that run's. The own checks passed: the
target check 10 of 10, the routed database 11 of 11 in each mode, the clock
tree in both modes at SS and FF, the four-state reset check on the netlist,
the SLVT share (0.91% at synthesis, 10.39% final), the scan shift through
all 48 chains, the view read-back 21 of 21 with its 4 broken copies failing,
the slot-gate faults 9 of 9 caught, and the context buffer proof with both
broken copies failing.

Before and after
----------------

Release 1.0 figures are from its release run (runs/release_1_0.rst) and 1.1
figures from the clean rebuild above, whose layout and figures the release
run repeated. Slack is the sign-off's, with 5% OCV and the SRAMs' 10% derate.
Paths through the SRAMs, the IR drop and the power rest on typical-only SRAM
views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.0
     - 1.1
   * - Cells at synthesis
     - 91,430
     - 64,102
   * - Context buffers at synthesis (four lanes)
     - 45,932
     - 21,600
   * - Push units at synthesis (four lanes)
     - 16,822
     - 13,938
   * - Cells after layout
     - 113,657
     - 93,445
   * - Context buffers after layout (four lanes)
     - 45,400
     - 21,538
   * - Hold buffers after layout
     - 4,131
     - 12,069
   * - Cell area after layout (um\ :sup:`2`)
     - 17,016
     - 15,438
   * - Die (um)
     - 207.36 x 311.04, 64,497 um\ :sup:`2`
     - 203.04 x 304.56, 61,838 um\ :sup:`2`
   * - Core (um)
     - 205.20 x 306.72
     - 199.584 x 300.240
   * - Utilization at the floorplan, after layout
     - 66.20%, 71.67%
     - 65.75%, 72.64%
   * - Setup WNS func, SS / TT / FF (ps)
     - +19.6 / +116.0 / +165.1
     - +19.2 / +114.5 / +156.2
   * - Hold WNS func, SS / TT / FF (ps)
     - +22.1 / +15.2 / +9.6
     - +5.5 / +9.2 / +3.7
   * - Setup WNS shift, SS / TT / FF (ps)
     - +3,666.5 / +4,103.7 / +4,345.3
     - +3,672.6 / +4,105.4 / +4,344.2
   * - Hold WNS shift, SS / TT / FF (ps)
     - +22.1 / +15.2 / +9.6
     - +6.8 / +6.1 / +4.3
   * - TNS
     - 0 in every mode and corner
     - 0 in every mode and corner
   * - Core clock insertion at SS, FF (ps)
     - 297.7 to 406.3, 165.4 to 223.5
     - 343.8 to 468.1, 187.9 to 251.3
   * - Mean register clock at SS, FF (ps)
     - 341.9, 191.4
     - 381.3, 212.4
   * - Worst skew inside one branch at SS (bar 60 ps)
     - 52.2 ps
     - 49.4 ps
   * - Latest SRAM clock after its bank's registers, SS / FF (bar 50 ps)
     - 45.4 / 24.8 ps
     - 41.8 / 23.8 ps
   * - Port register skew at SS (bar 34.5 ps)
     - 12.5 ps
     - 17.0 ps
   * - Clock slew, worst register clock pin (bar 60 ps)
     - 40.3 ps
     - 36.4 ps
   * - Power at the workload, TT (mW)
     - 127.6
     - 123.1
   * - of which SRAMs, sequential, combinational, clock (mW)
     - 99.5, 14.7, 7.4, 6.1
     - 99.5, 11.5, 6.5, 5.7
   * - SLVT share at synthesis, final
     - 0.95%, 6.95%
     - 0.91%, 10.39%
   * - Static IR drop, VDD / VSS
     - 0.58% / 0.55%
     - 0.56% / 0.53%
   * - Signal wire length (um)
     - 1,368,263
     - 1,293,554
   * - Global route overflow, router violations after ECO
     - 0, 0
     - 0, 0
   * - Clock gates
     - 20
     - 120

The sign-off's power splits into internal, switching and leakage power as
well (41.5, 10.1 and 4.3 mW in 1.1). The sequential power fell by 3.2 mW,
because a slot's 385 flops now clock only at the edges that write them. At
the workload every lane runs at full rate, so MERGE1 loads at almost every
edge and its gate saves no power, only its 387 muxes a lane. The hold
buffers after layout tripled. Most of them sit on scan inputs, where a chain
passes from a flop behind one slot gate to a flop behind another, whose
clocks differ by up to about 30 ps at FF. The hold slack in both modes is
thinner than in 1.0 for the same reason, and still met at every corner.

Port paths and the context read
-------------------------------

These were timed in an own STA session on each final database at SS, with
the func SDC and the router's extraction, so they differ from the
sign-off's figures by a few picoseconds. They show where the deeper tree
moved slack.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Path, worst slack at SS
     - 1.0
     - 1.1
   * - Context slot registers to MERGE1
     - +91.0 ps
     - +79.7 ps
   * - ``lkp_desc``, ``lkp_valid`` to the input registers
     - +37.8 ps
     - +27.2 ps
   * - ``lkp_ready`` register to the pin
     - +100.6 ps
     - +75.1 ps
   * - ``hdr_ready`` into the block
     - +11.0 ps
     - +20.8 ps
   * - Output buffer to ``hdr_valid``, ``hdr_desc``
     - +44.6 ps
     - +30.3 ps

The port budgets count from the mean register clock, which moved 39 ps later
at SS, and every port path kept its budget. In 1.1 the worst path from
``hdr_ready`` ends at an event counter of the core registers rather than at
the output buffer. The context read launches from registers behind the slot
gates. The tree balanced the gated branches against MERGE1, so the read does
not launch later than MERGE1 captures, and its slack moved by 11 ps with the
new placement.

Cells by unit at synthesis
--------------------------

The floorplan stage counts the synthesized netlist by unit, four lanes
together. The sign-off counts 32 fewer cells than the synthesis log in
1.1 (64,102), as it did in 1.0 (91,430).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - 1.0
     - 1.1
   * - Banks (16)
     - 6,382
     - 6,401
   * - Context buffers
     - 45,932
     - 21,600
   * - Lane clock gates
     - 14
     - 12
   * - Lane input and classifier
     - 678
     - 676
   * - Push units
     - 16,822
     - 13,938
   * - Request ports
     - 11,521
     - 11,478
   * - Cells at the top level
     - 4,492
     - 4,409
   * - APB unit
     - 1,613
     - 1,630
   * - Core registers
     - 1,919
     - 1,930
   * - Range hold
     - 386
     - 360
   * - Return crossbar
     - 1,677
     - 1,675
   * - Synchronizers, clock mux
     - 26
     - 25
   * - Total (synthesis log count)
     - 91,462
     - 64,134

Other enable-held registers
---------------------------

Every other register group that holds its value under a condition was
judged by its hold muxes in the 1.1 netlist and by the arrival of its
enable on the 1.0 layout at SS, against a gate whose clock pin sits as far
ahead of its flops as a lane gate's (187 to 214 ps). The muxes were counted
as flops whose D input reaches their own output within five cells. A gate
costs about 0.5 um\ :sup:`2` with its reset term and a clock buffer, and
each adds a branch that the tree must balance, so groups under about 32
bits an enable were not worth one.

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 14 26

   * - Group
     - Bits
     - Hold muxes
     - Gate slack (ps)
     - Outcome
   * - Push unit, MERGE1
     - 387 x 4
     - 1,548
     - +211 to +284
     - gated in 1.1
   * - Push unit, output buffer
     - 640 x 4
     - 2,560
     - -62 to +22
     - kept: its enable starts at ``hdr_ready``
   * - Request queues
     - 128 x 4
     - 512
     - -105 to -47
     - kept: the enable passes the lane's arbiter copies
   * - Continuation queues
     - 60 x 4
     - 240
     - -84 to -9
     - kept: enable too late
   * - Core registers, accepted command and table word
     - 183
     - 183
     - +5 to +160
     - kept in 1.1
   * - Core registers, read word
     - 160
     - 160
     - +186 to +209
     - kept in 1.1
   * - Core registers, ranges in force
     - 90
     - 90
     - +48
     - kept: small gain
   * - APB table read word and staged table words
     - 160, 5 x 32
     - 320
     - over +3,800
     - kept: 100 MHz domain, area only
   * - Arbiter copies and pointers, counts, ``slot_done``, pointers
     - 1 to 8 an enable
     - 272
     - mostly negative
     - kept: too few muxes an enable

The core registers' command, table word and read word would save 343 muxes
(about 0.5% of the cells) and have room for gates. They are the ends of
the APB crossing, which the crossing check reads as qualified loads, and we
left them as they are in this release rather than change that structure
for so little. The figures of this judgement are from an own STA session on
the 1.0 sign-off's parasitics at SS and are estimates for the 1.1 layout.

Not checked
-----------

The deck's DRC saw 131 of the 651 windows in the release run, and 383
(58.8%) with the twelve further draws of runs/drc_draws.rst. The aim of 90%
was not reached, because the draw favours windows with many wires, and the
268 windows left all lie at least partly over the SRAMs. The SRAMs have no
layout, so DRC and LVS take them as their LEF pins, and ASAP7 has no LVS
deck, so LVS traced metal and vias to the cells' pins without extracting
devices. No TT timing model is shipped. The equivalence of the context
buffer with release 1.0 is proved with scan held off, at the default
parameters, and for slot fields written after the last reset. The scan
stitching by clock branch (runs/scan_stitch_by_branch.rst) was tried only
to global route.
