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
