Further DRC draws on the release layout
=======================================

The sign-off's DRC runs the kit's KLayout deck on a sample of the die, not on
all of it. The die of 207.36 x 311.04 um has 672 windows of 10 um, and each
run checks 135 of them, drawn by the run's seed. The whole sign-off of the
clean rebuild of commit d626dae, whose layout is the release layout, drew
one set. We ran five further draws on the same GDS, side by side, each with
``signoff run signoff/laoag_sidx.toml --only drc --seed N --out
build/signoff/drc_N``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 22 22

   * - Draw
     - Verdict
     - Markers
     - Stock markers, not judged
     - Windows placed
   * - Whole sign-off
     - pass, 3 of 3
     - 0
     - 72,791 in 13 rules
     - 132 of 135
   * - Seed 1
     - pass, 3 of 3
     - 0
     - 72,545 in 13 rules
     - 128 of 135
   * - Seed 2
     - pass, 3 of 3
     - 0
     - 75,245 in 13 rules
     - 132 of 135
   * - Seed 3
     - pass, 3 of 3
     - 0
     - 76,290 in 13 rules
     - 126 of 135
   * - Seed 4
     - pass, 3 of 3
     - 0
     - 73,901 in 13 rules
     - 132 of 135
   * - Seed 5
     - pass, 3 of 3
     - 0
     - 75,696 in 14 rules
     - 128 of 135

Every draw passed with no marker in a rule that the sign-off judges. The
stock markers lie in rules that stock blocks of the kit break as well, and
the sign-off counts them without judging them.

The reports do not name the windows. Each window's GDS holds the die clipped
to that window, so we placed each window by the extent of its shapes on a
layer whose shapes all fit within 12 um, and took the 10 um grid cell at its
centre. That placed 126 to 132 windows of each draw. The others hold only
shapes that reach beyond the window on every layer, and could not be placed
this way. Together the six draws covered at least 313 different windows
(47% of the die), against 135 (20%) for one draw. The rest of the die was
not checked by the deck. The SRAMs have no layout, so the deck sees them as
their LEF pins only, in every draw.

Release 1.1
-----------

The release 1.1 layout, from the clean rebuild of commit ead11d4, has a die
of 203.04 x 304.56 um. The sign-off divides it into 21 columns and 31 rows of
equal windows, 9.67 x 9.82 um each, and each run checks 131 of the 651. We
ran twelve draws on the GDS of that rebuild, three at a time and the first
five beside its whole sign-off, each with ``signoff run
signoff/laoag_sidx.toml --only drc --seed N -j 2 --out build/signoff/drc_N``.
A draw took 36 to 44 minutes and at most 4.0 GB of memory.

.. list-table::
   :header-rows: 1
   :widths: 20 16 12 22 16 14

   * - Draw
     - Verdict
     - Markers
     - Stock markers, not judged
     - Windows placed
     - Union
   * - Whole sign-off
     - pass, 3 of 3
     - 0
     - 76,358 in 12 rules
     - 131 of 131
     - 131
   * - Seed 1
     - pass, 3 of 3
     - 0
     - 78,446 in 13 rules
     - 131 of 131
     - 210
   * - Seed 2
     - pass, 3 of 3
     - 0
     - 77,374 in 14 rules
     - 131 of 131
     - 257
   * - Seed 3
     - pass, 3 of 3
     - 0
     - 79,926 in 12 rules
     - 131 of 131
     - 287
   * - Seed 4
     - pass, 3 of 3
     - 0
     - 80,423 in 13 rules
     - 131 of 131
     - 308
   * - Seed 5
     - pass, 3 of 3
     - 0
     - 80,644 in 13 rules
     - 131 of 131
     - 326
   * - Seed 6
     - pass, 3 of 3
     - 0
     - 77,152 in 13 rules
     - 131 of 131
     - 339
   * - Seed 7
     - pass, 3 of 3
     - 0
     - 79,240 in 12 rules
     - 131 of 131
     - 349
   * - Seed 8
     - pass, 3 of 3
     - 0
     - 76,540 in 12 rules
     - 131 of 131
     - 356
   * - Seed 9
     - pass, 3 of 3
     - 0
     - 79,311 in 12 rules
     - 131 of 131
     - 360
   * - Seed 10
     - pass, 3 of 3
     - 0
     - 77,828 in 14 rules
     - 131 of 131
     - 370
   * - Seed 11
     - pass, 3 of 3
     - 0
     - 80,672 in 12 rules
     - 131 of 131
     - 374
   * - Seed 12
     - pass, 3 of 3
     - 0
     - 77,606 in 12 rules
     - 131 of 131
     - 383

Every draw passed with no marker in a rule that the sign-off judges. The
stock markers fall in the same twelve rules in every draw (LIG.S.4-5, M1.S.2,
M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2,
V5.M6.AUX.2 and V6.M7.AUX.2). Some draws also have a few markers in GATE.S.1
(11 in seed 2), GATE.ACTIVE.S.4 (1) or LIG.LISD.S.7 (4).

Each window's GDS holds every shape that touches the window grown by 0.6 um,
written whole, and one tap cell near it. We placed each file at the window
whose grown outline touches all of its shapes but the tap's 31, and in every
file exactly one window did. The method used for release 1.0 above, the
centre of a layer whose shapes all fit within 12 um, put 2 to 10 windows of
each draw in the wrong place, mostly at the tap, because over an SRAM the tap
holds the only small shapes. It also takes the windows as 10 um squares,
which they are not, so the release 1.0 figures above are estimates.

The thirteen draws together covered 383 of the 651 windows (58.8%), against
131 (20.1%) for one draw, and short of the 90% that we set out to reach. The
draw is not even over the die. It favours windows with many signal wires,
and a window over an SRAM has few. Every window of the centre band, between
the two rows of banks, was drawn at least once. Each of the 268 windows never
drawn lies at least partly over an SRAM, 218 of them more than half, and they
hold a median of 80 pieces of signal wire and vias in the routed DEF, against
6,519 for the windows drawn. A simulation of a draw weighted by these counts gave 131, 206,
252 and 282 windows after one to four draws, against 131, 210, 257 and 287
measured, and 374 after twelve against 374. It reaches 90% only after about
90 draws, some 18 hours at three side by side, so we stopped at thirteen.

The deck has not checked the other 268 windows in any draw. They lie over the
SRAMs and along their edges, and hold the grid's straps, the SRAM pins and
the wires routed across the banks. The SRAMs have no layout, so the deck sees
them as their LEF pins only, in every draw.
