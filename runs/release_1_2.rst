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

Clean rebuild and record
------------------------

``make signoff`` ran from a fresh clone of commit 4092a00 (the layout of
aed158d), beside the locked limits and with ``build/`` linked to an empty
folder. Every stage, view and check ran::

   FAIL  exceptions   2 of 3 items passed, 3075 s
         fail paths: 1 of 13 exceptions match no path in any mode: set_max_delay at constraints/laoag_sidx_func.sdc:104
   FAIL  record       19 of 22 items passed, 0 s
         fail cell_area_um2: 14687, recorded as 15438 (within 309)
         fail excepted_endpoints: 958, recorded as 1015 (within 0.02)
         fail wire_length_um: 1.3647e+06, recorded as 1.2936e+06 (within 2.59e+04)
   SIGNOFF FAIL laoag_sidx (not signed off): 28 passed; failed: exceptions, record; not applicable: frozen, antenna, levels, faults

The exception was the func bound on scan inputs into APB registers, which no
path takes once every chain starts on a core register. Commit c9e81a5 drops
it. The development build was then rebuilt from synthesis, and its final
DEF is equal byte for byte to the clean rebuild's. The three figures that
moved belong to the placement, exceptions and routing checks, and only these
were recorded again, on that build, with ``signoff run
signoff/laoag_sidx.toml --only placement,exceptions,routing --record``. That
run wrote cell area 14,687 um\ :sup:`2`, signal wire 1,364,747 um and 958
excepted endpoints, and also the exception count (13 to 12) and the longest
maximum delay (10.6896 to 0.6896 ns), which the dropped bound had set. Die
and core area were written again unchanged. Every other figure stayed within
the record.

Release run
-----------

Release 1.2 is commit 1a39320, which holds the renewed record. ``make
signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of it, beside the
locked limits, with ``build/`` linked to a new, empty folder. Synthesis,
every layout stage and the views were rebuilt, the views were read back,
the sign-off ran with the release bars, and the project's own checks
followed. It took 60 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  crossings    6 of 6 items passed, 220 s
   PASS  slack        36 of 36 items passed, 825 s
   PASS  mutants      2 of 2 items passed, 1336 s
   PASS  drc          3 of 3 items passed, 1358 s
   PASS  exceptions   3 of 3 items passed, 2590 s
   PASS  clocks       13 of 13 items passed, 2590 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS laoag_sidx: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEF is equal byte for byte to that of the plain clean rebuild and
of the development build. The own checks passed: the floorplan and scan
targets (48 chains of 484 to 485 flops, 4 lockup latches), the routed
database in func and shift, the clock tree in both modes at SS and FF, the
hold-buffer report (1,262 after the tree, 2,331 after layout), the four-state
reset on the netlist, the SLVT share (0.91% and 13.23%), the scan shift
through all 48 chains, the views' read-back with its four broken copies
failing, the slot-gate faults (9 of 9 caught) and the context buffer proof
with both broken copies failing.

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
global route then ended at -31.0 ps, because the router's setup repair had
reached +23.6 ps and was then taken back whole for the hold slack that it
cost (its message is in ``tools/README.rst``).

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

The ``hdr_ready`` path
----------------------

The trial of ``scan_stitch_by_branch.rst`` lost its margin on the
``hdr_ready`` path because its flow took its port reference from an SRAM
clock pin that the estimated wires then made 45 ps late. With the
constraints read on the wires, the flow picks its reference from arrivals
with wires, as sign-off does, so the budget no longer moves with the scan
order. The path is still the block's worst, since
its budget counts from the reference's late clock and the capturing flop is
timed on its early clock, about 66 ps apart at SS, and no common path gives
that back at a port. Its two ends are the same as in 1.1:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Worst setup endpoint behind ``hdr_ready`` at SS
     - 1.1
     - 1.2
   * - Core registers' event counter (``u_core_regs.step``)
     - +19.2 ps
     - +27.7 ps
   * - Output buffer (``u_push.buffer``)
     - +21.9 ps
     - +30.0 ps

Neither worst path carries a hold cell. From the port, the path takes
252 ps to the output buffer's D input and 261 ps to the event counter at SS,
against 242 and 263 ps in 1.1.

Before and after
----------------

Release 1.1 figures are from its clean rebuild (``release_1_1.rst``) and 1.2
figures from the clean rebuild above, which the release run repeats. The
hold-buffer counts come from ``make hold-buffers`` on each build, the clock
figures from ``make check-clock-tree`` and the sign-off. Slack is the
sign-off's, with 5% OCV and the SRAMs' 10% derate. Paths through the SRAMs,
the IR drop and the power rest on typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 1.1
     - 1.2
   * - Hold buffers after the tree
     - 8,920
     - 1,262
   * - of which on scan inputs, input-register data, other data, SRAM inputs, other logic
     - 6,476, 1,777, 2, 504, 161
     - 117, 859, 8, 226, 52
   * - Hold buffers after layout
     - 12,069
     - 2,331
   * - of which on scan inputs
     - 9,198
     - 351
   * - scan inputs by unit: context buffers, push and output buffers, request ports, input registers, banks, return crossbar, core registers, range hold, reset synchronizers
     - 7,004, 1,019, 519, 303, 167, 86, 86, 8, 6
     - 89, 44, 54, 48, 3, 18, 87, 8, 0
   * - of which on input-register data
     - 1,998
     - 901
   * - of which on other data inputs (context buffers, push and output buffers, others)
     - 140 (25, 115, 0)
     - 524 (300, 219, 5)
   * - of which on SRAM inputs, other logic, several kinds
     - 548, 173, 12
     - 334, 219, 2
   * - Scan hops between clock branches
     - 13,746
     - 122
   * - Lockup latches
     - 13
     - 4
   * - Cells after layout
     - 93,445
     - 84,208
   * - Cell area after layout (um\ :sup:`2`)
     - 15,438
     - 14,687
   * - Utilization after layout (cells and macros)
     - 72.64%
     - 71.39%
   * - Setup WNS func, SS / TT / FF (ps)
     - +19.2 / +114.5 / +156.2
     - +27.7 / +116.5 / +160.9
   * - Hold WNS func, SS / TT / FF (ps)
     - +5.5 / +9.2 / +3.7
     - +17.3 / +15.5 / +7.4
   * - Setup WNS shift, SS / TT / FF (ps)
     - +3,672.6 / +4,105.4 / +4,344.2
     - +3,685.0 / +4,122.1 / +4,359.5
   * - Hold WNS shift, SS / TT / FF (ps)
     - +6.8 / +6.1 / +4.3
     - +17.3 / +15.5 / +7.4
   * - TNS
     - 0 in every mode and corner
     - 0 in every mode and corner
   * - Core clock insertion at SS, FF (ps)
     - 343.8 to 468.1, 187.9 to 251.3
     - 356.3 to 485.9, 195.4 to 262.4
   * - Mean register clock at SS, FF (ps)
     - 381.3, 212.4
     - 391.6, 219.4
   * - Worst skew inside one branch, SS / FF (bar 60 ps)
     - 49.4 / 27.5 ps
     - 49.7 / 27.3 ps
   * - Widest spread of sibling gates' mean arrivals in one lane, SS / FF
     - 12.2 / 9.2 ps
     - 14.2 / 12.3 ps
   * - Latest SRAM clock after its bank's registers, SS / FF (bar 50 ps)
     - 41.8 / 23.8 ps
     - 42.6 / 24.0 ps
   * - Port register skew at SS (bar 34.5 ps)
     - 17.0 ps
     - 14.9 ps
   * - Clock slew, worst register clock pin at TT (bar 60 ps)
     - 36.4 ps
     - 37.2 ps
   * - Clock slew, worst tree cell input at SS / FF
     - 133.8 / 73.4 ps
     - 125.8 / 69.5 ps
   * - Power at the workload, TT (mW)
     - 123.1
     - 123.0
   * - of which SRAMs, sequential, combinational, clock (mW)
     - 99.5, 11.5, 6.5, 5.7
     - 99.5, 11.6, 6.3, 5.7
   * - SLVT share, final netlist
     - 10.39%
     - 13.23%
   * - Static IR drop, VDD / VSS
     - 0.56% / 0.53%
     - 0.56% / 0.53%
   * - Signal wire length (um)
     - 1,293,554
     - 1,364,747
   * - Global route overflow, router violations after the ECO round
     - 0, 0 (4 left by the route stage)
     - 0, 0 (3 left by the route stage)

The hold cells after layout fell to a fifth. Most of what is left pads the
lane input registers behind the ``lkp_`` ports and the short paths from them
into the context buffer, and the SRAM inputs, where the cause is the port
budget or the macro's own hold time and no scan order can help. Those cells
are now mostly delay cells: 2,291 of the 2,331 are HB1xp67 to HB4xp67, and
137 other cells, port buffers among them, were sized to delay cells. The
power hardly moved (123.1 to 123.0 mW): the combinational part fell by
0.2 mW, and the scan wires, about 70 mm longer, load flop outputs that
toggle in function. The setup repair at global route, aimed at 20 ps,
raised the SLVT share from 10.4% to 13.2%, within the 35% limit.

Not checked and open
--------------------

The DRC of the 1.2 layout was read in three draws of 131 windows, the
sign-off's own and seeds 1 and 2, each passing with no judged marker
(79,452, 81,726 and 79,080 stock markers). Their union on the die was not
measured. The slack of the layout moves far with small changes upstream:
trials 2 and 3 differ only within two chains, and read +22.0 and -0.6 ps
after routing. The release layout is one draw of that, with +27.7 ps at
sign-off. The hold cells left sit on the input registers' port paths, on the
short paths from them into the context buffers and on the SRAM inputs; no
order of the chains removes them, and no other change to them was tried.
The first broken copy of ``make equiv-bad`` ended with no answer from
the equivalence checker on this netlist and is a listed miss
(``tools/README.rst``).
