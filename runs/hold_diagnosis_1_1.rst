Hold buffers of release 1.1: diagnosis
======================================

Release 1.1 (commit 58add71) ends its layout with 12,069 hold buffers, against
4,131 in release 1.0. We read the clean rebuild of 58add71 with
``make hold-buffers`` (``flow/hold_buffers.tcl``), which follows each hold
buffer to the pin that its chain ends on, and traces every scan input back to
the flop that launches it. The session loads the fast corner alone, where hold
binds, and reads the tree stage on estimated wires and the final layout on its
SPEF. These figures were read on the 1.1 build before any change of 1.2 was
run.

Where the buffers are
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Pin driven
     - After the tree
     - After layout
   * - Scan input
     - 6,476
     - 9,198
   * - Data input of a lane input register
     - 1,777
     - 1,998
   * - Other data inputs
     - 2
     - 140
   * - SRAM input
     - 504
     - 548
   * - Other logic inputs
     - 161
     - 173
   * - Several kinds
     - 0
     - 12
   * - Total
     - 8,920
     - 12,069

Of the 9,198 scan-input buffers after layout, 7,004 sit in the context
buffers, 1,019 in the push and output buffers, 519 in the request ports and
303 in the lane input registers. The tree stage added 8,886 of its buffers in
one hold repair at a margin of 10 ps, and global routing added 3,149 more at
5 ps, after its setup repair had changed the threshold of 5,650 cells.

Scan hops
---------

A chain hop has no logic, so its hold slack is the launching flop's clock to
QN (37 to 43 ps at FF) less the hold time (2 to 7 ps), the 8 ps of uncertainty
and whatever the clock paths do not share. The 5% derates count on the part of
the two clock paths below their last common cell, and clock reconvergence
pessimism gives back only the shared part. The stitching of 1.1 walks each
strip by place, and the placer spreads the flops of each context-buffer slot
gate over its whole lane stripe (about 160 x 35 um for 161 flops), so
13,746 of the 23,180 hops from one flop to the next passed between two clock
branches. The table gives the final layout's hops by the relation of their
two branches and the difference of their late clock arrivals.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 16 16

   * - Relation of the branches
     - Hops with a buffer
     - Hops without
     - Mean skew with (ps)
     - Mean skew without (ps)
   * - Same branch
     - 55
     - 9,379
     - +0.9
     - 0.0
   * - Sibling slot gates of one lane
     - 6,211
     - 3,968
     - +0.9
     - -1.5
   * - Slot, MERGE1 and lane gate sinks of one lane
     - 917
     - 997
     - +1.9
     - -1.7
   * - Free clock and a gate
     - 669
     - 248
     - 0.0 to +0.6
     - -0.7 to -2.7
   * - Two lanes
     - 481
     - 132
     - +0.4
     - -1.6
   * - Lane and bank
     - 84
     - 30
     - -0.2
     - +0.8

Within one branch only 55 of 9,434 hops needed a buffer. Between branches
the mean skew is within a picosecond or two of zero, but the two clock paths
part above the gates, so each side carries its own gate and the tree below
it, with the derates and whatever skew the tree left there. Pessimism is given
back only for the shared part: 30.0 and 32.5 ps on two hops inside one branch
that we read, 16.6 and 19.4 ps on two hops between sibling slot gates. A
typical hop between sibling gates at FF::

   clock network delay (launch, early)     199.5
   g_lane[2].u_ctx.slot_lse[197]/QN         37.2   236.7 arrival
   clock network delay (capture, late)     229.9
   clock uncertainty                         8.0
   clock reconvergence pessimism           -16.6
   library hold time                         7.4   228.7 required
   slack                                             8.0

Of the 30.4 ps between the early and the late clock, 16.6 ps come back and
13.8 ps stay. Against the tree stage's 10 ps margin, about 60% of the
crossing hops therefore took a buffer. Balancing sibling gates in the tree
would take out their skew, a few picoseconds, but not the derate on the
unshared gates and trees, and moving the crossings to where the arrivals suit
them gains the same few picoseconds. The fix belongs in the order of the
chains: a chain that visits all flops of one branch together crosses between
branches only where one branch's tour ends.

Input registers
---------------

The lane input registers moved to the free clock in 1.1 (R21). Their data
comes from the ``lkp_`` ports with a minimum input delay of 0 at the
reference register, and a port path has no common clock path to give
pessimism back. A typical bit at FF::

   clock network delay (reference, early)  200.2
   lkp_desc[232] through input18270         13.2
   five hold buffers (BUFx2)                59.4   272.8 arrival
   clock network delay (capture, late)     227.5
   clock uncertainty                         8.0
   library hold time                         5.8   241.3 required
   slack                                            31.4

Each bit needs about 28 ps of delay. The flow offers hold repair only
buffers (the delay cells HB1xp67 to HB4xp67 fall under the flow's ``*xp*``
bar), so each bit took three to five BUFx2. One HB3xp67 or HB4xp67 gives
that delay (29 to 38 ps at FF) in the area of one BUFx4. The slack of 31.4 ps
shows the bit overpadded, which leads to the next point.

Port budgets in the flow
------------------------

Port budgets count from the register whose clock arrival is nearest the mean
when the constraints are read. Every stage from the tree on read its
constraints right after the database, before any wires were estimated or
extracted, so it picked the reference on arrivals without wires. Sign-off
reads its constraints after the SPEF. On the tree stage of the scan-by-branch
trial (``scan_stitch_by_branch.rst``) the flow had picked the clock pin of
SRAM ``g_bank[12].u_bank.u_adj.u_macro``, 471.5 ps late at SS once the wires
were estimated; read after the estimate, the same database picks a context
register at 426.2 ps. The 45 ps went to every input and output budget, and
the trial's ``hdr_ready`` path read -18.1 ps where it is -3.0 ps with the
reference that sign-off would take. On the 1.1 build itself the two
references were 2.2 ps apart.

``hdr_ready``
-------------

The path from ``hdr_ready`` into the output buffer is the block's worst port
path. Its input budget is 310 ps from the reference's late arrival, and the
capturing buffer flop is timed on its early arrival. In 1.1 at SS::

   clock network delay (reference, late)   413.5
   input external delay                    310.0
   port, AND2, OAI21, fanout tree           150.3
   AND2x2, AO331x1 and a hold buffer        107.4   981.2 arrival
   clock network delay (capture, early)    347.1   (411.9 late)
   clock uncertainty, library setup         -40.5   996.1 required
   slack                                            14.9

The capture flop's late arrival (411.9 ps) is nearly that of the reference, so
the 66 ps between reference and capture is the derate on a 400 ps tree, which
no common path gives back at a port. Outputs from the same flops pay it too.
The margin therefore follows the reference pin that the flow picks, which
moved with the scan order of the trial, and the insertion delay of the tree.
The 1.1 path ends in a hold buffer, which the same port's hold path needs,
for at FF that path pays the same derate the other way round.
