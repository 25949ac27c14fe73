Release 1.4
===========

Release 1.4 adds the 1.6 GHz grade ``laoag_sidx_1600``: release 1.3's
function, synthesized again at 625 ps from the ECO's patched copy of the
frozen RTL and laid out by the 1.2 flow on 1.3's fixed outline (design
specification, section Release 1.4). No RTL, testbench, model, ECO patch
or 1.2 stage script changed, so the 1.45 GHz grade (1.2 and the ECO on it)
builds and signs off as before. The grade's own files are its constraints
(generated from the 1.45 GHz file with the period replaced), its floorplan
stage with fixed figures, its layout settings, its sign-off configuration
and design file, and its committed abstract and pin order.

Attempts
--------

Attempt 0 ran 1.3's flow unchanged at 625 ps (development build, layout
commit 44686eb without the grade's layout settings). The worst path of
each group at the first placement is in ``runs/first_placement_1600.rst``.
Every internal group met there with 20 to 40 ps to spare, and the routed
database read -11.6 ps setup and +7.1 ps hold in the router's timer, with
no overflow and no router violation. The ECO round repaired setup to
-4.7 ps and then padded 650 ends that met hold narrowly. One of its six
resized cells was the port buffer of ``scan_in[27]``, made a delay cell:

.. code-block:: text

   fail setup/func/SS: -0.033019 ns (at least 0), scan_in[27] to g_lane[1].u_ctx.slot_handle[25]$_DFF_P_/SI; 1 of 49492 endpoints miss, by 0.03302 ns in all

   The path in the sign-off's report (ns):
                              0.2500    0.6693 ^ input external delay
     1   17.0295    0.1397    0.0667    0.7360 ^ scan_in[27] (in)
     1   12.3512    0.2860    0.1752    0.9112 ^ input19043/Y (HB1xp67_ASAP7_75t_R)
                    0.2871    0.0103    0.9215 ^ g_lane[1].u_ctx.slot_handle[25]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                             -0.0706    0.8885   library setup time
                                       -0.0330   slack (VIOLATED)

In the route stage's database that cell was a BUFx2. Hold there was
+7.1 ps, so the padding bought nothing that sign-off asks for.

Attempt 1 keeps the flow and gives the grade its own layout settings, in
which hold repair (``tools/layout_settings_1600.tcl``) repairs only ends
under the hold margin and pads no others. The tree and everything before
it came out with the same slack. The routed database read +3.6 ps setup
and -1.1 ps hold, and the ECO round changed one cell and routed two nets
again, to +3.6 and +3.9 ps. The sign-off's timing then passed at every
corner in both modes. No second attempt was needed, so the port groups
were not moved in the tree.

.. list-table:: Sign-off timing of the two attempts (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Attempt 0
     - Attempt 1
     - 1.3 at 689.6 ps
   * - func setup SS / TT / FF
     - -33.0 / not run / not run
     - +5.7 / +81.5 / +122.2
     - +25.6 / +117.1 / +160.4
   * - func hold SS / TT / FF
     - not read / not read / +9.3
     - +6.7 / +5.7 / +3.8
     - +23.1 / +15.8 / +7.3
   * - shift setup SS
     - not run
     - +3,763.8
     - +3,603.9
   * - shift hold SS / TT / FF
     - not read
     - +3.6 / +6.9 / +4.1
     - +23.1 / +15.8 / +7.3
   * - failing setup endpoints at SS
     - 1 of 49,492
     - 0
     - 0

The limiting paths of attempt 1 at SS are the port groups, as the first
placement showed: ``hdr_ready[2]`` into lane 2's output buffer at +5.7 ps
at sign-off (the router's timer +1.1 ps), the event counter behind
``hdr_ready`` at +4.1 ps and the ``lkp_`` inputs at +11.6 ps in the
router's timer. Every internal group keeps more than 20 ps. Hold is thin
because nothing is padded: the worst ends at FF are short scan hops and
paths inside the lanes' request and context units, at +3.8 to +7 ps.

Clock tree
----------

The tree is built by the same script for the new netlist. It came out
shorter than 1.3's without a change, because setup repair at 625 ps sized
the tree's loads and the last step of repair moved a few tree cells.
Figures from ``make check-clock-tree`` on each final layout, func mode:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (bar)
     - 1.3 (1.2 layout)
     - 1.6 GHz grade
   * - Insertion delay at SS, over all sinks
     - 356.3 to 485.9 ps
     - 340.6 to 451.4 ps
   * - Insertion delay at FF, over all sinks
     - 195.4 to 262.4 ps
     - 189.3 to 255.3 ps
   * - Skew over all sinks at SS
     - 78.5 ps
     - 51.3 ps
   * - Worst skew inside one branch at SS (60 ps)
     - 49.7 ps
     - 37.6 ps
   * - Latest SRAM clock after its bank's registers at SS (50 ps)
     - 42.6 ps
     - 34.8 ps
   * - Clock slew at the sinks, at the tree cell inputs, SS
     - 94.8, 125.8 ps
     - 71.3, 103.2 ps
   * - Port register skew at SS (bar 34.5 ps, 31.25 ps at 625 ps)
     - 14.8 ps
     - 12.4 ps

The sign-off reads the clock arrival of each register on a port path
against the mean register clock. At SS in func the 3,309 port registers of
the 1.6 GHz grade arrive within 12.4 ps of the mean of 384.8 ps, the latest
being lane 3's output buffer at 397.2 ps, inside the bar of 31.25 ps:

.. code-block:: text

   port_skew/func/SS/core_clk | 0.012365 ns (at most 0.03125), g_lane[3].u_push.buffer_count[0]$_DFF_P_/CLK at 0.3972, mean 0.3848; 0 of 3309 port registers over
   port_skew/func/FF/core_clk | 0.011969 ns (at most 0.03125), g_lane[3].u_push.buffer[584]$_DFF_P_/CLK at 0.2275, mean 0.2155; 0 of 3309 port registers over

The output buffer registers, which capture the ``hdr_ready`` paths and
launch the ``hdr_`` outputs, already sit late in the bar, which helps the
tighter input side. About 19 ps of the bar is left to them, the first
place to look if the grade's port margins must widen.

Checks on the 1.6 GHz layout
----------------------------

The project's own checks ran on the grade's layout as on 1.3's
(``make g1600-checks g1600-abstract g1600-abstract-fails``). These lines
are from the release run, and the development build gave the same:

.. code-block:: text

   PASS outline      core 199.584 x 300.216 um, height 1.5042 times the width (1.5 within 1%)
   PASS utilization  65.71% (cells 11207.9, taps 77.8, macros 28089.6 um2 over a core of 59918.3 um2; 66% within 0.5 point)
   PASS macros       32 macros (8 MX, 8 MY, 8 R0, 8 R180), pin edges vertical
   PASS chains       48 of 48 chains, 484 to 485 flops, 23242 scan flops, 4 lockup latches
   PASS   routed_setup_func worst setup slack 3.6 ps in func
   PASS   routed_hold_shift worst hold slack 3.0 ps in shift
   PASS branch_skew/core_clk worst skew inside one branch 37.6 ps (g_bank\[11\].u_bank.u_gate.u_icg), limit 60.0 ps
   XCHECK PASS netlist: no control output unknown after reset
   SLVT PASS: 20.42% of standard cells are SLVT, limit 35%
   SCAN PASS: 48 chains of 484 to 485 flops shifted 1034 times, every bit as expected
   views_readback: 21 items, 0 failed
   PASS abstract  build/g1600/views/laoag_sidx.lef equals views/laoag_sidx_eco1.lef in all 18069 lines after the header
   PASS abstract  build/g1600/views/laoag_sidx_pins.csv equals views/laoag_sidx_eco1_pins.csv in all 2248 lines after the header
   abstract_match: 3 passed, 0 failed

The abstract comparison failed, as it must, on a copy of 1.3's LEF with
``lkp_valid[0]`` one track further north and on a copy of the pin order
with ``hdr_ready[3]`` moved the same way, and passed on 1.3's views under
another first line (``tests/cases/abstract_match/run.sh``). The
generated constraints check failed on a copy with the setup uncertainty
changed to 15 ps.

Figures
-------

.. list-table:: The 1.6 GHz grade against 1.3 (sign-off of the release run)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.3 at 689.6 ps
     - 1.6 GHz grade
   * - Cells at synthesis, after layout
     - 64,267, 84,286
     - 63,476, 83,348
   * - Cell area after layout
     - 14,695 um2
     - 14,779 um2
   * - SLVT share at synthesis, after layout
     - 0.66%, 13.25%
     - 1.19%, 20.42%
   * - Signal wire length
     - 1,366,690 um
     - 1,314,051 um
   * - Static IR drop (estimate)
     - 0.56%
     - 0.61%
   * - Power at the workload, TT (estimate)
     - 123.0 mW
     - 132.1 mW
   * - of which SRAMs, sequential, combinational, clock
     - 99.5, 11.6, 6.3, 5.7 mW
     - 107.5, 12.4, 6.5, 5.8 mW
   * - Throughput, bench
     - 4.000 per cycle, 5.80 G/s
     - 4.000 per cycle, 6.40 G/s
   * - Random banks, latency, bank access
     - 3.641 per cycle, 7 and 11 cycles, 4
     - 3.641 per cycle, 7 and 11 cycles, 4
   * - Coverage (lines, branches), mutants, control mutants
     - 100%, 99.26%, 29 of 30, 20 of 20
     - 100%, 99.26%, 29 of 30, 20 of 20

The power grows by 7.4% for a clock 10.3% faster. The SRAMs take most of
it (107.5 mW), and 4.4 mW of the total is leakage, which does not grow with
the clock.

CI
--

CI (``.ci/run`` on a fresh clone of commit 30908bc, empty ``HOME``,
``env -i``) passed in 19 min 43 s, against 17.8 min before the grade. Its
branches, side by side:

.. code-block:: text

   ci: branch gates ended with exit 0 after 236 s
   ci: branch layout ended with exit 0 after 543 s
   ci: branch checks ended with exit 0 after 71 s
   ci: branch eco1 ended with exit 0 after 164 s
   ci: branch early ended with exit 0 after 495 s
   ci: branch function ended with exit 0 after 1088 s
   ci: branch g1600 ended with exit 0 after 1170 s
   ci: branch equiv ended with exit 0 after 639 s

The new branch takes 608 s for synthesis and layout, 520 s for the early
sign-off and 22 s for the proof. The three final DEFs of that run equal
the development build's and release 1.3.1's byte for byte.

CI ran again on a fresh clone of commit 32b4a7f, which changed only
documents after the release commit, and passed in 20 min 21 s. Its
longest branch was the function of the three configurations (1,105 s),
then the 1.6 GHz branch (1,061 s: 553 s for synthesis and layout, 457 s
for the early sign-off, 26 s for the proof). Its DEFs were not compared
with the release run's, whose build was no longer on the machine.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran on a fresh clone of
commit 72b63ca beside the locked limits, with ``build/`` linked to an empty
folder, so every stage of the 1.2 layout, the ECO and the 1.6 GHz layout
and every view were built again. It took 148 minutes and ended:

.. code-block:: text

   SIGNOFF PASS laoag_sidx: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS laoag_sidx_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS laoag_sidx_1600: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks that it runs then passed on all three layouts, among them
the view read-back (21 items, 0 failed, for each configuration), the ECO's
timing table, proofs and cross runs, ``make latency-bad``, and on the
1.6 GHz layout the checks above and its proof (``make g1600-equiv``, a
proof of equivalence with the patched RTL).

The final DEFs of the 1.2 layout and of the ECO equal release 1.3.1's
byte for byte, so they are still release 1.3's, and the 1.6 GHz DEF equals
the development build's and CI's. The sign-off's figures of all three
configurations equal the recorded rows in ``runs/signoff.csv``.

Not checked and open
--------------------

The 1.6 GHz margins are thin, setup +5.7 ps at SS and hold +3.6 ps in
shift, and a flat chip build that times hold across the block should
allow for them. The port registers were not moved in the tree, so that
means of widening the port margins is untried. The group slacks of the run
records come from the router's timer. The layout rests on one draw of a
flow whose repairs resize tens of thousands of cells. No TT timing model is
shipped for the grade, as for 1.45 GHz.
