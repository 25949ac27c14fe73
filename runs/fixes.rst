Fixes of STATUS.core_reset and of table reads with neither select
=================================================================

Two defects of the RTL that every configuration shares were mended by
``eco/fix/rtl.patch`` (design specification, section Grades laid out
whole; review findings R39 and R40), and both grades were laid out again
whole from copies of their own sources. The figures below come from the
development build (the 1.45 GHz grade at commit f2fd469, layout commit
65a9368, and the 1.6 GHz grade at commit 702512b, layout commit f2fd469):
the layout stages' own reports, the project's own checks, and one whole
sign-off of each grade with ``--record``. SRAM timing, IR drop and power rest on the typical-only SRAM
views and are estimates.

The defects and the bench
-------------------------

The bench patch ``eco/fix/tb.patch`` adds the reset run's STATUS cases and
the tables run's reads with neither select (design specification, section
Grades laid out whole). ``make fix-cross`` runs both on each grade's RTL
without and with the fixes:

.. code-block:: text

   fix-cross 1.45 GHz unfixed: PASS, 207 failing checks, all of them new, in each run
   fix-cross 1.45 GHz fixed: PASS, every run passes
   fix-cross 1.6 GHz unfixed: PASS, 194 failing checks, all of them new, in each run
   fix-cross 1.6 GHz fixed: PASS, every run passes
   fix-cross: PASS

Without the fixes the new checks alone fail: at 1.45 GHz 6 in the reset run
and 201 in the tables run, at 1.6 GHz 6 and 188, with the tables run as it
stands since commit f55ff53 (below). Two examples::

   STATUS around a core reset: read at edge 5 after the fall reads 00000002, expected 00000003, after a write of 1 at edge 1 after the fall
   table read with neither select against lane reads: entry 3009 reads 7502d170...b4b48051 c50b0808, expected 0...0 00000000

With the fixes every run of both benches passes, in the simulator and in the
sign-off's bench check. The one-select reads never failed, with or without
the fixes, because the selected macro holds the gate open through BRD's
load.

The layouts
-----------

Both grades take their sources from build copies (version 2 with the fixes
at 1.45 GHz, version 3 with the fixes at 1.6 GHz), the fixed outline of
``flow/floorplan_fixed.tcl`` and the 1.2 stages, and the 1.6 GHz grade its
spare field. The 1.45 GHz grade's first layout (commit 576f204) routed with
setup +22.4 ps and hold +9.5 ps in the router's timer and no router
violation, and it is the layout signed off; the later change of the final
stage (below) left its DEF equal byte for byte.

The 1.6 GHz grade's first layout routed with setup +5.0 ps and hold +2.6 ps
in the router's timer and no router violation, but the final stage's fresh
check found three markers. A whole sign-off of that layout (not recorded)
ended FAIL on four checks:

.. code-block:: text

   FAIL  slack        35 of 37 items passed
           fail hold/func/FF: -0.000325 ns (at least 0), scan_in[31] to g_lane[0].u_ctx.slot_b_tc[0]$_DFF_P_/SI; 1 of 49544 endpoints miss
           fail pending/setup/func/SS: nothing fails under the pending row laoag_sidx_1600:slack:setup/func/SS: remove the row
   FAIL  routing      5 of 6 items passed
           fail rules/Lef58EolKeepOut/M2: 3 ... g_lane[0].u_push._3158_ and obstruction: ... at 92.719 189.433 um, ...
   FAIL  record       21 of 22 items passed
           fail wire_length_um: 1.3233e+06, recorded as 1.3648e+06 (within 2.73e+04)

The views were not yet committed, so ``rebuilt`` failed as well. Setup at SS
passed with +8.9 ps on ``hdr_ready[0]`` into lane 0's output buffer, the
path that missed by 2.5 ps on release 1.5's layout with spares, so the
pending row of that miss was removed.

Hold. The sign-off refers the port budget of ``scan_in[31]`` to
``slot_b_bind_label[29]``'s clock pin, 212.5 ps at FF, while the capture
register sits behind a deeper slot gate at 242.5 ps. The flow picks its own
reference register and read that path 2.9 ps better. The last repair round
of the 1.6 GHz grade now aims for 5 ps of hold (``FINAL_HOLD_AIM``, commit
65a9368) and repairs only the ends under it: 6 cells changed, 12 nets
routed again, router setup +2.4 ps and hold +5.5 ps.

Routing. The three markers lie where a logic wire on M2 ends beside a spare
input pin whose blockage had been cut around its tie wire. The router's
check takes a piece of blockage inside the wire's end-of-line keep-out for a
fault. The blockages now go back cut around every wire that passes a spare
input, not only the tie wire (``flow/spare_ties.tcl``, commit f2fd469). The
route stage then gave the same wires as before, 5,192 blockage pieces
against 5,210, and a fresh check of the routed and the final database found
no marker. The spare check still passes with 0 pins that have neither a
blockage nor their tie wire.

Sign-off
--------

With both changes in, one whole sign-off of each grade ran on the
development build with ``--record``, one at a time, with the bench of the
fixes as committed in d412fbe:

.. code-block:: text

   SIGNOFF PASS laoag_sidx_eco1: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS laoag_sidx_1600: 29 passed; not applicable: frozen, antenna, levels, faults, record

The 1.45 GHz grade ran at commit f2fd469 and the 1.6 GHz grade at commit
702512b, each in about 65 minutes. Their record rows in runs/signoff.csv
come from these runs.

.. list-table:: Sign-off figures (slack in ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.45 GHz grade
     - 1.6 GHz grade
   * - Setup, func, SS / TT / FF
     - +25.0 / +121.9 / +159.8
     - +11.1 / +84.3 / +124.2
   * - Hold, func, SS / TT / FF
     - +16.5 / +15.3 / +9.3
     - +11.9 / +8.6 / +3.2
   * - Setup, shift, SS
     - +3,693.4
     - +3,600.6
   * - Hold, shift, SS / TT / FF
     - +16.2 / +14.1 / +9.3
     - +9.0 / +8.6 / +3.2
   * - Worst setup path at SS
     - ``hdr_ready[1]`` into lane 1's output buffer
     - ``hdr_ready[0]`` into lane 0's output buffer
   * - Worst hold path at FF
     - lane 1's return select into a macro index register's scan input
     - ``tbl_wdata[144]`` into bank 3's ADJ macro (estimate)
   * - Port register skew at SS
     - 17.3 (bar 34.5)
     - 14.7 (bar 31.25)
   * - Cells at synthesis, after layout
     - 64,288, 83,833
     - 63,651, 84,210 (1,120 spares)
   * - Cell area, wire length
     - 14,626 um2, 1.321 m
     - 14,826 um2, 1.323 m
   * - Power at the workload, TT (estimate)
     - 122.6 mW
     - 132.1 mW
   * - Static IR drop (estimate)
     - 0.56%
     - 0.61%
   * - Coverage, lines and branches
     - 100%, 99.26%
     - 100%, 99.27%
   * - Mutants, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20

On the 1.6 GHz grade the setup path of release 1.5's miss now has 11.1 ps,
and hold at FF rose from -0.3 ps on the first layout to +3.2 ps. The
project's own checks passed on both layouts: target check, routed database
in both modes (1.45 GHz setup +22.4 ps and hold +9.5 ps, 1.6 GHz +2.4 and
+5.5 ps in the router's timer), clock tree in both modes at SS and FF,
four-state reset on the final netlist, SLVT share (0.79% and 12.17% at
1.45 GHz, 1.36% and 20.67% at 1.6 GHz), scan shift through all 48 chains,
view read-back 21 of 21, the abstract and pin order against release 1.2's,
the proof of each last netlist against its RTL (EQUIVALENT), and at 1.6 GHz
the spare check (nearest group 14.1 um, third nearest 22.6 um inside the
band, 30.8 um at its corners) with its failing copy. The cross runs of ECO 1
and ECO 2 and ``make latency-bad`` passed as before.

Mutants
-------

The 1.45 GHz sign-off's draw left three mutants alive. Two are release
1.5's (a bit of an output buffer's count held at 0, and lane 3's clock gate
held open). The third was new: in bank 12 alone, BADDR's read term removed
from the clock gate's enable. It shows only when the lane read of that bank
comes two cycles before the table command with the bank idle around it, and
the 128 random reads hit bank 12 eight times. The tables run now adds 32
reads with neither select on each bank while one lane reads that bank every
five or six cycles (commit f55ff53). With the mutant in bank 12, bank 0 or
every bank, the new checks fail at seeds 1 to 4 (4 to 7 checks for one
bank, 81 to 100 for all). The tables run grew from 154,058 to 327,622 cycles
at 1.45 GHz and from 169,901 to 361,405 at 1.6 GHz, inside the bench's
watchdog of 400,000. The bench, coverage and mutant checks of both grades were then run again on
the new bench with ``--record`` (``signoff run ... --only
lock,design,bench,coverage,mutants``): every run passed, coverage stayed at
100% and 99.26% or 99.27%, the draws left only the two old survivors on each
grade (28 of 30 and 20 of 20), and no recorded figure moved.

What was not run
----------------

The release run from a fresh clone (``make signoff SIGNOFF_FLAGS=--release``,
with release 1.2 and both grades) was not run for this state. The ECO 1 and
ECO 2 stages were not run on the new layouts, since no grade needs them.

