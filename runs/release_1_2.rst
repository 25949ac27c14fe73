Release 1.2
===========

Release 1.2 changes the layout of release 1.1 and nothing else. The RTL is
1.1's, frozen at commit 0d05767, and so are the outline, the pins, the pin
order and the grid feed points. ``LANES`` is 4 and the bench is locked at its
1.0 content. The changes are in the scan stitching and in the stages behind
the clock tree, and they follow from the diagnosis in
``hold_diagnosis_1_1.rst``.

What changed
------------

The chains visit the flops of one clock branch together. A branch is a clock
gate, the clock mux or the free tree. Each branch's flops are toured column
by column over the branch's own area, the branches follow each other from
north to south, each tour starting at the end nearer the last one, and the
walk is cut into 48 chains of 484 or 485 flops that take the scan pins west
to east in order of where they lie. 122 hops cross between branches,
against 13,746 in 1.1. The APB flops of a chain sit between the two halves
of its core flops, with a lockup latch each way, so no chain starts or ends
on an APB flop.

Every stage from the clock tree on reads its constraints again once the
wires are estimated or extracted, as sign-off does after reading the SPEF, so
that the port budgets count from the same reference register.
``check-routed`` does the same.

Hold repair may use the RVT delay cells HB1xp67 to HB4xp67, which the flow's
``*xp*`` bar had kept out. They are offered to hold repair alone.

Setup repair behind the tree holds the hold cells as they are. Global
routing aims setup at 20 ps. After its hold repair it takes out hold buffers
on paths within 30 ps of setup where the hold path keeps 10 ps without
them, and repairs hold again.

Trials
------

Each trial started from the 1.1 placement (the stitching runs after the
first global placement), ran to the final ECO stage and was read on the
flow's own extraction. The sign-off's slack check (``--only slack``) ran on
trials 2, 5, 7 and 8, and its crossings check on trials 6 to 8 (they share
one stitching).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Trial
     - Global route setup, hold (ps)
     - Routed setup, hold (ps)
     - Hold buffers after layout
     - Signal wire (um)
   * - 1. Chains by branch in rows, budgets on wires, delay cells
     - +7.3, +9.1
     - +13.2, +10.2
     - 2,584
     - 1,334,262
   * - 2. As 1, setup aimed at 10 ps, hold buffers near setup taken out
     - +11.5, +9.1
     - +22.0, +9.8
     - 2,829
     - 1,334,216
   * - 3. As 2, APB flops last in their chain
     - +10.1, +8.8
     - -0.6, +8.6 (+3.4 after the ECO round)
     - not read
     - 1,391,963
   * - 4. As 3, tours in columns
     - +20.6, +9.9
     - +17.6, +9.6
     - not read
     - 1,310,841
   * - 5. As 4, setup aimed at 20 ps
     - +21.8, +9.4
     - +29.1, +10.1
     - 2,440
     - 1,309,319
   * - 6. As 5, APB flops between the halves of the core flops
     - -31.0, +9.8
     - -1.2, +10.1 (stopped)
     - not read
     - 1,366,431
   * - 7. As 6, setup repair holding the hold cells (release 1.2)
     - +20.5, +10.0
     - +18.0, +8.9, 3 router violations; +14.4, +9.2 after the ECO round
     - see below
     - 1,365,641
   * - 8. As 7, setup aimed at 30 ps
     - +10.6, +10.0
     - +13.8, +7.2, 1 router violation; +20.2, +7.9 after the ECO round
     - not read
     - 1,366,192

Trial 1 cut the tree stage's hold buffers from 8,920 to 1,334, of which 133
on scan inputs. Its worst path after routing ran from ``hdr_ready[1]`` into
the output buffer through a BUFx2 hold buffer on the shared tree, which cost
38.8 ps and left 45.6 ps of hold (44.9 ps on the global-route database with
estimated wires). Its name falls among those that global routing's repairs
gave, and we did not find why they put it there. Trial 2 takes out such
buffers, 63 of them, repairs hold again (241 new buffers) and
aims setup higher.

The sign-off's slack check on trial 2 failed one endpoint in shift at FF::

   fail hold/shift/FF: -0.001555 ns (at least 0), scan_in[20] to u_core_reset_apb_sync.stage[0]$_DFF_P_/SI

In shift the APB registers take the core clock through the clock mux, 45 ps
after the reference register at FF, and a chain that starts on an APB flop
has only its input buffer between the port and that flop. The flow never
timed this path, because in func the APB registers are on ``apb_clk`` and
the path has no hold check. Trial 3 puts the APB flops last in each chain.

Trial 3 routed with a first global route 60% more overflowed than trial 2's
(15,058 tracks short against 9,498), 58 mm more wire, and -0.6 ps of setup.
The congestion report showed the lane stripes' horizontal demand up to 69%
(65% in trial 2). A context-buffer branch spans its lane's stripe, about
160 x 35 um, and a tour in rows crossed the stripe's horizontal tracks once
a row. Trial 4 tours each branch in columns, which crosses them once and
shortens the tours from 107 to 98.5 mm. Its first global route was 10,071
tracks short, close to 1.1's 8,967.

Trials 2, 3 and 4 moved the worst slack from global route to detailed route
by +10.5, -10.7 and -3.0 ps, so trial 5 aims 20 ps at global route. That
cost 87 um\ :sup:`2` of cell area at global route against trial 4.

The sign-off's slack check on trial 5 passed 36 of 36 items, and the whole
sign-off of a clean rebuild of it then failed on crossings::

   fail unlisted/func: 2 crossings with no [[crossing]] entry: u_apb.hs_addr[5] (apb_clk) to scan_out[2] (core_clk), u_apb.table_data[24] (apb_clk) to scan_out[32] (core_clk).

With the APB flops last, two chains ended on an APB flop, whose ``scan_out``
is a live path from ``apb_clk`` to a port on the core clock's budget in func.
Trial 6 puts the APB flops between the two halves of the chain's core flops,
so the chains start and end on core flops, and crossings passes on it. Its
global route then ended at -31.0 ps, because the setup repair was taken back
whole::

   [INFO RSZ-9930] The repair is taken back (WNS 23.644, TNS 0.0, area +0.8%): it cost hold slack.

The repair sizes every cell, and it had turned port buffers that the tree
stage's hold repair had sized to delay cells back into fast buffers. On
``lkp_desc[662]`` the port buffer went from HB2xp67 to BUFx2 (SLVT), and
hold at ``g_lane[3].u_in.in_desc[86]`` fell to -45 ps during the repair.
Trial 7 holds every hold buffer and every cell sized to a delay cell while
setup is repaired (1,265 cells), and the repair then stood. Trial 8 aimed at
30 ps, and its repair stopped earlier, since further steps cost more area
than the tool's price of slack allowed; the sign-off read 7 ps less than on
trial 7. Detailed routing and the ECO round moved the worst slack by -14 to
+10 ps from global route over the trials, so the aim stays at 20 ps.

.. list-table:: Sign-off slack check (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Trial
     - Setup func SS
     - Hold func FF
     - Hold shift FF
   * - 2
     - passed
     - passed
     - -1.6
   * - 5
     - +35.7
     - +9.9
     - +9.9
   * - 7 (release 1.2)
     - +27.7
     - +7.4
     - +7.4
   * - 8
     - +20.8
     - +5.6
     - +5.6

On trial 5 the worst slacks by mode and corner were:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Worst setup path
   * - func
     - SS
     - +35.7
     - +25.6
     - ``hdr_ready[2]`` into the output buffer
   * - func
     - TT
     - +127.2
     - +15.0
     -
   * - func
     - FF
     - +170.1
     - +9.9
     -
   * - shift
     - SS
     - +3,705.4
     - +25.6
     -
   * - shift
     - TT
     - +4,129.6
     - +15.0
     -
   * - shift
     - FF
     - +4,362.0
     - +9.9
     -

The ``hdr_ready`` path
----------------------

The trial of ``scan_stitch_by_branch.rst`` lost its margin on the
``hdr_ready`` path because its flow took its port reference from an SRAM
clock pin that the estimated wires then made 45 ps late. With the
constraints read on the wires the budget no longer follows the scan order.
The path is still the block's worst, since its budget counts from the
reference's late clock and the capturing flop is timed on its early clock,
about 66 ps apart at SS, and no common path gives that back at a port. In
release 1.1 the worst setup endpoint was the core registers' event counter
behind ``hdr_ready[2]`` (+19.2 ps) and the output buffer followed at
+21.9 ps. In trial 5 the output buffer is worst at +35.7 ps and the event
counter is at +47.5 ps. The path from the port to the buffer's D input now
takes 222 ps at SS against 258 ps in 1.1, with no hold buffer on it.
